===========================================================
r14: every revision rebuilt from an empty build folder
===========================================================

Release 1.1 was signed off on a build folder that held the r11 databases, so the 1.30 ns flow and the 1.25 ns ECO
were not rebuilt for it. This run rebuilds every stage of all three revisions from committed files alone and
signs each off under ``--release``. It ran in a fresh clone of ``2a0b120``, whose only change to a stage since
release 1.1 is that ``eco/repair.tcl`` takes its steps from ``eco/round.tcl``, with a new, empty build folder::

    make signoff NUM_THREADS=8 OGD_SIGNOFF_FLAGS=--release ECO_SIGNOFF_FLAGS=--release \
        ECO833_SIGNOFF_FLAGS=--release SIGNOFF_OUT=build/signoff/release_1_1_1

It exited with status 0 after 3 h 41 min (220 minutes; 32 GB of memory at the most)::

    SIGNOFF PASS ogd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ogd_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS ogd_eco_833: 30 passed; not applicable: antenna, rebuilt, levels, faults

Record passed 17 of 17 in each, so every recorded figure came back within its tolerance. Every own check passed:

- scan shift through all 16 chains of each of the three netlists;
- the floorplan check on the placed layout (51.9%) and on the 1.30 ns and 1.20 ns routed layouts (53.9%);
- the scan chain check of the 1.30 ns and 1.20 ns layouts (16 chains, 929 to 930 flops on ``clk``, 78 on
  ``reg_clk``) and the bump feed points against the placed design;
- the ECO room at 1.25 ns (-10.6 ps, 108 cells, 0.13%);
- both ECOs' limits (94 and 197 cells touched, SLVT 122 and 213 cells);
- the drop of the 1.20 ns layout with the bumps at a 20 um phase (1.4036% on VDD, 1.5571% on VSS);
- the views of all three revisions, every slack within 0.001 ps of the project's constraints.

The four-state reset check, which ``make signoff`` does not run, passed on its own in the same clone
(``python3 scripts/fourstate_sim.py``), as did ``make prove_bin_order``.

Rebuilt results
===============

Every database of the 1.30 ns flow, from the synthesized netlist to ``final.odb``, and the netlist and DEF of the
final layout, equal r11's byte for byte. So do both ECOs' repaired, routed and final databases, netlists and
DEFs, against r11 (1.25 ns) and r13 (1.20 ns). The SPEF files differ only in their ``*DATE`` line, and the GDS files only in time stamps, with the geometry equal by KLayout's layout compare. Of the hand-off views, the LEF abstracts, the SDC files
and five of the six Liberty models are equal byte for byte. The fast model of the 1.25 ns revision lists the two
hold groups of ``reg_rst_n`` (against ``clk`` and ``reg_clk``) in the other order, with the same values, so the
model writer's order is not fixed from run to run. The layout picture drawn from the rebuilt 1.30 ns DEF equals
the committed ``runs/ogd_routed.png`` byte for byte, so it is not committed again.

Each sign-off run's 94 to 99 figures equal those of the run that they are compared with (r11's sign-off runs for
1.30 ns and 1.25 ns, r13's run with ``--record`` for 1.20 ns), except the RTL simulation's run time. Those earlier
runs did not use ``--release``, so their lock check held fewer items and their record check none. ``make
signoff`` does not run the floorplan check on the 1.25 ns layout, so its utilization (53.9%) and its drop with
the bumps at a 20 um phase (1.38% and 1.53%) stand from r11.

======================================= ================= ================= ================= ===============
figure                                  1.30 ns r14       1.25 ns r14       1.20 ns r14       r11, r13
======================================= ================= ================= ================= ===============
setup at SS                             +39.398 ps        +25.631 ps        +4.716 ps         equal
hold at FF                              +5.242 ps         +8.003 ps         +8.005 ps         equal
hold at TT, SS                          +14.4, +22.9 ps   +15.4, +27.9 ps   +15.4, +27.9 ps   equal
drop VDD, VSS, committed bumps          1.2349%, 1.5547%  1.2543%, 1.5796%  1.2753%, 1.6066%  equal
power at TT (in the SRAMs)              89.76 (61.78) mW  91.82 (62.74) mW  94.06 (63.78) mW  equal
cells touched (frozen)                  .                 94                197               equal
SLVT cells                              76 (0.09%)        122 (0.15%)       213 (0.26%)       equal
routed utilization of the L core        53.9%             not run           53.9%             equal
cell area, placed cells                 11,868 um2,       11,871 um2,       11,871 um2,       equal
                                        83,157            83,201            83,201
port skew, clock skew, clock slew       14.5, 46.9,       14.8, 47.0,       14.8, 46.9,       equal
                                        21.4 ps           21.4 ps           21.4 ps
======================================= ================= ================= ================= ===============


Before the run
==============

The round script and the common sign-off part were checked against the r11 build before the release run. With
``ECO_DIR`` pointed at a scratch folder, ``make eco_finish`` ran the 1.25 ns repair, route and finish stages again
from the r11 database with the new ``eco/repair.tcl``:

==================== ================================================
file                 against r11
==================== ================================================
``1_repaired.odb``   equal byte for byte
``2_routed.odb``     equal byte for byte
``final.odb``        equal byte for byte
``final.v``          equal byte for byte
``final.def``        equal byte for byte
``final.spef``       differs only in its ``*DATE`` line
``final.gds``        differs only in time stamps, geometry equal (KLayout's layout compare)
==================== ================================================

The route in that check ran on the repair of an intermediate script, before the timing session and hold repair
moved into ``eco/round.tcl`` as procedures. The repair stages of the committed scripts were then run again on
their own, and both wrote databases equal byte for byte to those they replace: the 1.25 ns one to r11's, with
the same 94 cells touched, and the 1.20 ns one to r13's, with the same 197.

``signoff validate`` read all three configurations without an error. ``signoff run --only lock,design`` ran on
each configuration twice, once as committed and once with the configurations of ``171365f`` (equal to those of
release 1.1), each with its own ``--out``. All six gave SIGNOFF PARTIAL with lock and design passing, and each
configuration's 19 items, their verdicts and texts, and the input hashes equal those of the other run.

The empty corner of the placed layout
=====================================

``runs/r14_empty_corner.tcl`` reads a placed database and reports the empty area at the southwest of the corner
square, the units around it, and each bin decoder's density, in bins of 2.7 um. On this run's placed database
(``EMPTY_DB=build/ogd/8_placed.odb openroad -exit runs/r14_empty_corner.tcl``)::

    empty region: 384 bins, 2799 um2 (2799 um2 of rows, 10.1 um2 of cells)
    empty region box: (1.08, 1.08) to (65.88, 68.58) um, 64.8 x 67.5 um
    ring by connection: u_bitstream_skid                   318
    ring by connection: u_dispatch                         286
    ring by connection: lane[3].u_lane.u_decoder           206
    ring by connection: lane[3].u_lane.u_input             150
    ring by connection: u_regs                             101
    ring by connection: u_reg_bridge                        75
    lane[0].u_decoder by name: 1261 cells, 459.6 um2
      middle box (  3.38,  84.64) to ( 32.37, 143.50) um: ... density 0.489, peak bin 0.614
    lane[1].u_decoder by name: 1261 cells, 459.6 um2
      middle box ( 27.51, 130.28) to ( 78.54, 168.34) um: ... density 0.477, peak bin 0.652
    lane[2].u_decoder by name: 1261 cells, 459.6 um2
      middle box (114.40,  27.14) to (173.80,  70.88) um: ... density 0.480, peak bin 0.672
    lane[3].u_decoder by name: 1261 cells, 459.6 um2
      middle box ( 72.06,   3.38) to (129.90,  33.62) um: ... density 0.485, peak bin 0.644
    density target after timing-driven repair: 0.636163
    minimum feasible density (global placement): 0.5100

Synthesis keeps a module's name only on its flops, so a unit's other cells are given the unit that most of their
neighbours on small nets carry, and the counts by connection are approximate. The middle box holds 90% of a
unit's cells in each direction. The same query on this run's ``7_global_place.odb`` gives the same box with
2,807 um2 and 2.6 um2 of cells, so global placement leaves the corner free, not legalization. The query fails on a missing database and on a threshold that leaves no empty region.

The rest of the floorplan page's figures were read from this run's files. The 1.30 ns global route log gives no
overflow on any layer (M2 36%, M3 34% used). A timing session at SS with the functional constraints, on a final database
equal byte for byte to this run's, put the worst setup path into or out of the bitstream skid buffer, the dispatcher, the register
file and the register bridge, and through the bitstream and register ports, at +151.1 ps (into the dispatcher),
against +39.4 ps on the lanes' bin decode loops. This run's 1.30 ns sign-off pin voltages give the worst drop inside the
empty region's box as 1.95 mV on VDD (0.28%) and 2.58 mV on VSS (0.37%). Nothing was checked of the corner's
effect on either ECO.
