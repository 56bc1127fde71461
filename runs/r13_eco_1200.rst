==========================================
r13: timing ECO to 1.20 ns (833 MHz grade)
==========================================

The 1.20 ns revision is made by a timing ECO on the frozen 1.30 ns database of r11 (built from ``14d9ea7``,
unchanged since), under the rules of the 1.25 ns ECO and the specification's limits at 1.20 ns. The commands
below ran in a checkout of main with the build folder holding the r11 databases; the stages ran from the scripts
of ``dfe9b5b``, and ``a66fbaf`` then merged the make macros of the two ECOs without changing a key. Before anything
ran, every stage key of the 1.30 ns flow and of the 1.25 ns ECO was computed again and found unchanged, and again
after the merge.

Room at 1.20 and 1.175 ns
=========================

``make eco_room ECO_PERIOD_PS=1200`` and ``ECO_PERIOD_PS=1175`` on the frozen database, each with a report folder
of its own::

    slow corner at 1200 ps, flow parasitics: worst slack -60.6 ps, 368 failing endpoints
    instances on failing paths: 2231, 2.68% of the 83157 logic cells (touch limit 4%)
    eco room: pass

    slow corner at 1175 ps, flow parasitics: worst slack -85.6 ps, 863 failing endpoints
    instances on failing paths: 4133, 4.97% of the 83157 logic cells (touch limit 4%)
    eco room: FAIL: failing paths at 1175 ps run through 4.97% of the logic cells, over 4%

A repair with the 1.25 ns ECO's 25 ps setup margin would work on the paths that fail at 1.175 ns, whose cells are
over the touch limit before any hold buffer. The 1.25 ns ECO's slack at global route agreed with sign-off's
within 0.4 ps in r09 and r11, because only the nets of changed cells are estimated. This ECO's setup margin is 5 ps,
ten times that agreement, and its hold margin stays at 8 ps (``eco/eco_833.mk`` gives the reason beside each).

Start database
==============

The rounds start from the frozen 1.30 ns database, not from the 1.25 ns ECO's. The ECO limits count against the
frozen database in either case, and a repair that lists its start cells from the database that it reads counts
them right only when that database is the frozen one. Started from the frozen database, the 1.20 ns revision
depends on no stage of the 1.25 ns ECO, so a change to either ECO leaves the other's keys alone. The 1.25 ns ECO's
94 changes would have been a quarter of the way to 1.20 ns at most, since its swaps reached only a 25 ps margin
at 1.25 ns.

Paths at 1.20 ns, by cause
==========================

``make eco_833_paths`` (``flow/eco_paths.tcl``) groups every endpoint below the 5 ps margin at 1.20 ns on the frozen
database by its start and end registers, lanes and bits left out, and gives the clock arrivals of each group's
worst path with the constraints' derates and without them::

    period 1200 ps: 475 endpoints below a 5 ps margin, 368 of them failing, through 2625 instances
    start -> end registers                                         paths    worst
    lane.u_ctrl.decode_pending -> lane.u_decoder.candidate_ranges     93    -60.6
    lane.u_ctrl.offer_bin -> lane.u_decoder.candidate_ranges          66    -46.5
    lane.u_input.read_pointer -> lane.u_decoder.window                20    -39.0
    cfg_depth -> lane.u_map.word_valid                               289    -37.4
    lane.u_input.read_pointer -> lane.u_decoder.offset                 4    -18.1
    lane.u_decoder.range -> lane.error                                 1     -3.6
    lane.u_decoder.range -> lane.failed                                1      0.0
    cfg_depth -> lane.u_ctrl.pop_index                                 1      1.3

    clock arrivals, ps                                   launch  capture  launch     capture
                                                         derated derated  no derate  no derate
    lane.u_ctrl.decode_pending -> u_decoder.candidate_ranges  311.0   258.2    296.2      271.8
    lane.u_ctrl.offer_bin -> u_decoder.candidate_ranges       298.2   257.8    284.0      271.4
    lane.u_input.read_pointer -> u_decoder.window             302.4   258.1    288.0      271.7
    cfg_depth -> lane.u_map.word_valid                        298.5   246.1    284.3      259.1

The four causes:

- Bin decode loop, 161 endpoints (worst -60.6 ps): the lane control's ``decode_pending`` and ``offer_bin``
  through the range split and offset compare into the decoder's ``candidate_ranges``, and the range into the
  lane's ``error`` and ``failed``. The worst path runs 18 stages of LVT and RVT cells, no SLVT, with 1,180 ps of
  data delay, and its weakest stages are single-drive cells with slow edges (``OR3x1`` at 119 ps, ``OR4x1`` at 89
  ps, three ``AND4x1`` in a row at 66 to 79 ps).
- Input window, 24 endpoints (worst -39.0 ps): ``u_input.read_pointer`` into the decoder's ``window`` and
  ``offset``, the worst path of the 1.25 ns revision.
- Configuration fan-out, 290 endpoints (worst -37.4 ps): the register file's ``cfg_depth`` into every lane's
  ``u_map.word_valid`` and ``u_ctrl.pop_index``, a long, wide fan-out from the register file to all four lanes.
- Skew against the path: the launch flops' branch of the lane's gated clock arrives later than the capture
  flops', 24 ps without derates on the worst path (296.2 against 271.8 ps) and 12 to 25 ps on the others. The
  derates add about 29 ps more, of which path pessimism removal gives back the common part (31.6 ps on the
  worst path).

Round 1: threshold swaps and sizing, then hold
==============================================

Plan. The loop and window paths are long chains of weak LVT and RVT cells, and their shortfall (60 ps of 1,180)
is about 5% of their delay, which threshold swaps give without area or new routes. The configuration paths need
the same 5% or less. So round 1 repairs as the 1.25 ns ECO does, with the margin above: threshold swaps and sizing
(``repair_timing -sequence "vt_swap sizeup"``), buffering only if a path stays short, and then hold at 8 ps with
the shift paths released. No clock moves in this round: a push of the capture clocks would cost hold at FF on
every path into the loop's flops, scan inputs included, and it is kept for a later round should swaps not
suffice. The repair prints the area that each step adds against the room of the L core and fails at global route
above 54% (``eco/round.tcl``).

``make eco_833_repair`` (``eco/repair_833.tcl``)::

    frozen layout: utilization 53.89% of the L core, cell area added 0.0 um2 of 41.9 um2 of room
    start at 1200 ps, flow extraction: setup -60.6 ps, hold 4.9 ps, setup tns -6836.5 ps
    [INFO RSZ-0051] Resized 163 instances: 14 up, 0 up match, 0 down, 149 VT
    after swaps and sizing: setup 5.1 ps, hold 4.9 ps, setup tns 0.0 ps
    after swaps and sizing: utilization 53.89% of the L core, cell area added 0.3 um2 of 41.9 um2 of room
    [INFO RSZ-0032] Inserted 44 hold buffers.
    after hold repair: setup 5.1 ps, hold 8.0 ps, setup tns 0.0 ps
    after hold repair: utilization 53.90% of the L core, cell area added 3.5 um2 of 41.9 um2 of room
    nets routed again: 116
    at global route, flow extraction on the nets left alone: setup 5.1 ps, hold 8.0 ps, setup tns 0.0 ps
    cells touched: 197 (0.24% of 83157 frozen logic cells, limit 4%), added 44, resized 13, swapped 140, moved 0, removed 0, clock buffers 0
    SLVT: 213 of 83201 logic cells (0.26%, limit 32%)

Swaps and sizing alone reached the margin, so no buffer was added for setup. The incremental global route printed
no overflow and wrote no congestion report. Hold repair found 48 endpoints below its 8 ps margin and added 44
buffers, the same counts as the 1.25 ns ECO's on the same database.
The repair took 3 minutes to global route, detailed routing of the changed nets 24 minutes to 0 violations
(``make eco_833_route``), and the finish stage wrote the fill, views and parasitics.

The ECO's own check (``make eco_833``, ``eco/check.tcl`` on the ECO's extraction)::

    cells touched: 197 (0.24% of 83157 frozen logic cells, limit 4%), added 44, resized 13, swapped 140, moved 0, removed 0, clock buffers 0
    SLVT: 213 of 83201 logic cells (0.26%, limit 32%)
    setup at 1200 ps, slow and fast corners: worst 4.7 ps, tns 0.0 ps
    hold, slow and fast corners: worst 8.0 ps, tns 0.0 ps
    failing endpoints: 0 setup, 0 hold
    electrical violations: 0
    eco: pass

Budget: 153 speed-ups (140 threshold swaps, 13 resizes), 44 hold buffers and no clock buffer, 197 of the 3,326
touches allowed; 3.5 um2 of the 41.9 um2 of area room.

Sign-off
--------

``make eco_833_signoff SIGNOFF_OUT=build/signoff/r13`` ran every check; all passed but ``record``, since
``runs/signoff.csv`` had no row for the new configuration yet::

    PASS  slack        42 of 42 items passed, 345 s
    PASS  frozen       6 of 6 items passed, 356 s
    PASS  ir           2 of 2 items passed, 751 s
    PASS  routing      6 of 6 items passed, 869 s
    ERROR record       0 of 1 items passed, 0 s
    figures: ... power_mw=94.058 period_ns=1.2 setup_slack_ns=0.004716 hold_slack_ns=0.008005 ...
    SIGNOFF FAIL ogd_eco_833 (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

=============================== ==================================================================
figure                          r13, round 1
=============================== ==================================================================
setup at SS, FF                 +4.716 ps, +355.2 ps
hold at SS, TT, FF              +27.9 ps, +15.4 ps, +8.0 ps (the same in shift mode)
worst setup path                lane[2] ``u_input.read_pointer[1]`` to ``u_decoder.window[9]``
worst hold path at FF           lane[0] ``queue[120]`` to the scan input of ``half_point[27]``
frozen                          ports, pins, pin order, outline, logic, clock tree unchanged; 44 added,
                                153 resized, 5 moved, 498 nets rerouted
drop VDD, VSS                   1.2753% (8.93 mV), 1.6066% (11.2 mV), both at lane 3's ``u_fifo_b``
power at TT, workload at 1.20   94.06 mW (63.8 mW in the SRAMs, leakage 1.61 mW)
=============================== ==================================================================

The frozen check counts as moved the 5 resized cells that legalization shifted; the ECO's own count gives each
cell one kind, so those 5 are among its resized and swapped cells, and no unchanged cell moved (the repair held
every unchanged cell in place while it legalized).

The run with ``--record`` (``make eco_833_signoff ECO833_SIGNOFF_FLAGS=--record SIGNOFF_OUT=build/signoff/r13_record``)
added the configuration's 15 rows to ``runs/signoff.csv``, with the rows of ``ogd`` and ``ogd_eco`` unchanged, and
gave the same figures::

    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ogd_eco_833: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Own checks on the 1.20 ns layout
--------------------------------

- ``make eco_833_routed``: floorplan check PASS, utilization 53.9% of the L core (20,409 of 37,865 um2).
- ``make eco_833_chains``: 16 chains, 929 to 930 flops on ``clk`` and 78 on ``reg_clk``, scan chain check PASS.
- ``make eco_833_scan_shift``: all 16 chains shift through the ECO's netlist, scan shift PASS.
- ``make eco_833_drop_phase``: the sign-off command's drop check alone (``--only ir``), with the bump lattice
  written at a 20 um phase into the build folder and passed as ``-D bumps=``; its script lists the moved feed
  points (first VDD pad at 15.7 um against 21.1 um)::

      PASS  ir           2 of 2 items passed, 546 s
      drop/VDD: 1.4036 % (at most 2), 9.82 mV at lane[3].u_lane.u_child_gen.u_fifo_b.u_ram (209.24, 23.328)
      drop/VSS: 1.5571 % (at most 2), 10.9 mV at lane[1].u_lane.u_child_gen.u_fifo_b.u_ram (114.2, 195.744)
      SIGNOFF PARTIAL ogd_eco_833 (not signed off): 1 passed; not run: ...
- ``make views``: the views of the 1.20 ns revision were built, and those of the other two taken as built (their
  keys unchanged, only their Liberty port listings were read again); the check passed on all three. For 1.20 ns::

      pins: 400 in the netlist, 400 placed pins on their sides in the LEF (notch east 83, notch north 73, south 113, west 131), layers M4 214, M5 186
      timing func slow: setup 4.72 / 4.72 ps, hold 27.86 / 27.86 ps (project / standalone), 400 ports, largest difference 0.0005 ps (setup at reg_rdata[11])
      timing func fast: setup 320.86 / 320.86 ps, hold 8.01 / 8.01 ps (project / standalone), 400 ports, largest difference 0.0005 ps (setup at reg_rdata[10])
      views: pass

- The utilization judge in ``eco/round.tcl`` was seen to fail once: on the frozen database with the limit set to
  53.8% it returned ``utilization 53.89% is over 53.8%``, and none at 54%.

After round 1, three endpoints are left below the 5 ps margin at 1.20 ns on the ECO's extraction, one in each of
the loop's and the window's groups (+4.7 to +5.0 ps); the configuration fan-out cleared it. Round 1 passed, so no
second round was run, and no clock was moved.

Release run
===========

``make signoff NUM_THREADS=8 OGD_SIGNOFF_FLAGS=--release ECO_SIGNOFF_FLAGS=--release ECO833_SIGNOFF_FLAGS=--release
SIGNOFF_OUT=build/signoff/release_1_1`` ran in a clean clone of ``4b3e8f8`` (tagged ``v1.1``), with a build folder
copied from this run's without the 1.20 ns ECO. Every key of the 1.30 ns and 1.25 ns stages was computed again and
unchanged, and make ran only the 1.20 ns ECO's repair, routing and finish stages and its views. The repair printed
the same lines as round 1 (197 touched, +5.1 ps at global route), routing ended with 0 violations, and the netlist
and DEF equal this run's byte for byte; the SPEF differs only in its date line and the GDS only in its structures'
time stamps. The run exited with status 0 after 97 minutes::

    SIGNOFF PASS ogd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ogd_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS ogd_eco_833: 30 passed; not applicable: antenna, rebuilt, levels, faults
    drop/VDD 1.4036 %, drop/VSS 1.5571 % (bumps at a 20 um phase)
    views: pass (three times)

Every own check of the recipe passed, and the figures equal those above and those of release 1.0.1 for the other
two revisions. CI at ``4b3e8f8`` (``bash .ci/run``, empty HOME, fresh clone) passed in 951 seconds.

.. image:: ogd_eco_833_routed.png

The drop maps show the worst drop in each 5.5 um square, from blue (none) to red (14 mV, the 2% limit); white is
where no cell pin lies (``scripts/ir_map.py`` on the sign-off run's pin voltages).

.. image:: r13_eco_833_ir_vdd.png
.. image:: r13_eco_833_ir_vss.png
