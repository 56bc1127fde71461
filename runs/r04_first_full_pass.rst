=====================================
r04: first full pass and sign-off run
=====================================

The placed database of r03 went through scan stitching, the clock tree, global and detailed routing and the final
stage to a GDS, and then through a whole ``signoff run`` in both modes at SS, TT and FF. It ran on the placement of
commit ``73e295c`` with the first revision of the back-end scripts, which were committed after it with later
changes, so the run is not repeated exactly by a later commit. Every slack rests on the SRAM's
typical-only view and is an estimate.

Flow
====

================= =========== ============ =========== ==============================================
stage             setup WNS   hold WNS     area (um2)  notes
================= =========== ============ =========== ==============================================
placement         +31 ps      .            11,240      ideal clocks (r03)
clock tree        +17 ps      +4 ps        20,324      1,911 hold endpoints repaired, SRAMs included
global route      +19 ps      -13 ps       20,371      after repair, from -7 ps and -44 ps of TNS
detailed route    .           .            .           0 violations after the router's iterations
================= =========== ============ =========== ==============================================

Areas from the clock tree on include the SRAMs (8,427 um2). Detailed routing took 36 minutes on 8 threads, with
a peak of 27 GB. Scan stitching made 16 chains by location, 15 on ``clk`` and one on ``reg_clk``.

Sign-off
========

::

    setup_slack_func_SS_ns 0.052806   hold_slack_func_FF_ns -0.009776
    clock_skew_ns 0.0362   port_skew_ns 0.0206   clock_slew_ps 27.8
    cell_area_um2 11848   macro_area_um2 8427   router_violations 0   drc_violations 3195
    power_mw 89.8 (macros 61.8)   ir_drop_pct 452.5

Passed: lock, design, bench, coverage, mutants, gatesim (every run from three random starts and all ones), size,
equiv, rtl, crossings, placement, macros, grid, routing, power, lvs, corners, parasitics, clocks, electrical,
constrained, exceptions and goals.

Failed:

- ``slack``: hold at FF misses by 9.8 ps on 12 endpoints, all write data pins of lane SRAMs.
- ``ir``: 452% on VDD and 128% on VSS, worst at an SRAM of lane 1. The configuration of that run gave no bump
  sources.
- ``drc``: 45 markers of M6.W.2 and 3,150 of V6.S.1-2-3, all at the M5 to M8 via stacks of the supply grid.
- ``sdc``: the configuration of that run lacked the port drivers, loads and the scan ports' budgets. They are
  added to ``signoff/ogd.toml`` with this record and judged by the early run of CI.
- ``structure``: bits 63 and 127 of ``m_axis_tdata`` are constant by the point format, and are now listed.
- ``record``: no recorded figures yet.

Cause and next step
===================

Setup holds at 1.30 ns with 53 ps to spare at SS, close to the 50 ps margin that the plan sets for the ECO. The
hold misses are on SRAM inputs, which carry the 10% derate of their typical-only view, and the flow's repair
left them, for a reason not yet read. A reading of the grid script points to the way the M8 mesh drops onto the M5
straps for the faults of the grid. Its via pads on M6 take the mesh's width, and the SRAM straps reach no upper
layer over the macros. The next grid adds M7 straps, so that M6 meets M7 and M7 meets M8 at the
cut pitches that the deck takes, and gives each SRAM grid its own path up to the mesh. None of these changes was
run in this pass.

Utilization
===========

The routed design holds 11,848 um2 of cells, 95 um2 of taps (3,265 of them) and 8,427 um2 of SRAM, 20,370 um2
in all, which is 59.6% of the present L core (34,172 um2 inside a 210 um box). This is the area from which the
outline is derived at RTL freeze (see the README).
