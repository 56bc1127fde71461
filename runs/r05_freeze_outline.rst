=============================================
r05: placement in the outline fixed at freeze
=============================================

With RTL freeze at commit ``8c15553``, the outline was derived from the routed area of r04 (see the floorplan
page): a 218.7 um box with the 95 um notch, whose L core holds 37,865 um2. The same netlist went through
``make place`` with ``DIE_SIZE=218.7``. Macros, pins and the grid were placed by the same scripts, which find
every position from the outline, so no script changed.

================================ =============== ===============
figure                           r03, 210 um     r05, 218.7 um
================================ =============== ===============
worst setup slack (ideal clock)  +0.031 ns       +0.029 ns
total negative slack             0               0
cells                            79,686          80,015
cell area                        11,240 um2      11,236 um2
utilization of the L core        57.6%           51.9%
SLVT cells                       23              28
================================ =============== ===============

The floorplan check passes on it, and so does ``signoff run --early`` on its database with the port drivers,
loads and scan budgets now in the configuration::

    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          21 of 21 items passed

This outline has not been routed yet. The routed area of r04 would fill 53.8% of its core.
