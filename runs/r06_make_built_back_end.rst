==========================================
r06: back end built by make, hold repaired
==========================================

The committed back-end stages (``flow/backend.mk``, commit ``eab1574``) ran by ``make`` on the placement of the
210 um outline, with the SRAM clock pins given 20 ps of hold uncertainty during repair. Before that, r04 had shown
that their hold loses about 10 ps from global routing to extraction. A whole ``signoff run`` followed on a scratch
configuration that named these files.

============================== ============== ==============
figure                         r04            r06
============================== ============== ==============
setup slack, SS                +52.8 ps       +40.8 ps
hold slack, FF                 -9.8 ps        +1.9 ps
routing violations             0              0
cell area                      11,848 um2     11,777 um2
clock skew, port skew          36 ps, 21 ps   50 ps, 18 ps
clock slew                     28 ps          21 ps
DRC markers (grid via stacks)  3,195          3,479
IR drop, VDD                   452%           453%
============================== ============== ==============

Slack passed in both modes at all three corners. Setup ends 9 ps short of the 50 ps margin that the plan wants
for the ECO. The clock tree needed 3,037 hold buffers and global routing 341 more.

Gate-level simulation failed here at cycle 2 from a random start::

    BENCH FAIL cycle 2: point beat outside any expected slice (tkeep 00ff, tuser 188, tlast 1, ...)

The beat came from the power-up state, in the three cycles that the specification allows ``m_axis_tvalid`` to
fall after ``rst_n``. The bench judged beats from the first reset on. It now judges them only once that first
reset has acted, and later resets are checked as before. ``signoff run --only gatesim`` on the same netlists then
passed 24 of 24, and the bench, coverage and mutants pass as before.

IR drop and DRC fail as in r04, because the grid is unchanged. A count in the flow shows only 67 via stacks from
M6 up to M8 on VDD. The scan shift check passes on all 16 chains of this netlist.
