==========================================================
r17: release 1.2, the CTRL.enable mend from an empty build
==========================================================

Release 1.2 mends the input port: the input register took the next slice's header and dealing beat while
``CTRL.enable`` was 0, because the enable acted only behind it, in the dispatcher. RTL commit ``de6beb5`` tracks at
the port whether the next beat takes a slice header's place (from a core reset and after each ``tlast``) and keeps
the input register's ready low for such a beat while the enable is 0. The RTL changed, so every stage of the three
revisions was built again from an empty build folder, and each revision was signed off again under the same limits.

The bench before the mend
=========================

The testbench of this release counts the beats taken at ``s_axis`` during the ``registers`` run's two
``CTRL.enable`` steps. On the RTL of release 1.1.2 its ``registers`` run failed with "2 beats of a slice taken while
CTRL.enable was 0" and "2 beats of the second slice taken while CTRL.enable was 0", one failure for each step, in a
four-lane and in a three-lane build (Verilator, seed 1). On ``de6beb5`` all 12 bench runs pass, and the workload
stays at 484 nodes per 1,000 cycles.

A first version of the mend also let the dispatcher take a header whatever the enable, so that a header that the
input register took before the write would start its slice at once. In a three-lane build its ``core_reset`` run
failed with "point beat outside any expected slice" in six seeds out of six: in that run the bench stops a stream of
empty slices by clearing the enable, resets the core once the port has been quiet for 8 cycles, and a header taken
before the write closed its empty slice on the point stream after the reset had begun. The four-lane build passed
it. The dispatcher therefore keeps taking headers only while the enable is 1, and the integration notes list the
header that can wait unseen in the input register.

The three-lane configuration has no committed cases, since the case generator writes four-lane slices. The model
with ``LANES = 3``, in a copy outside the repository, wrote the ``small``, ``workload`` and ``mixed`` cases, and a
three-lane build of ``de6beb5`` passed the ``registers``, ``workload``, ``core_reset``, ``reg_reset`` and
``stalls`` runs with them, in seeds 1 and 2 (365 nodes per 1,000 cycles on the workload). The ``errors``,
``unequal``, ``subtrees``, ``full_level``, ``deep`` and ``dense`` runs were not run in three lanes: the generator
stopped on the ``errors`` case (its slice 7 expects a header error that a three-lane header does not raise), and the
other cases were not made.

What ran
========

In a fresh clone of ``de6beb5`` under the project's home, with ``build`` linked to a new, empty folder, each
target that ``make signoff`` runs was run on its own, in the order below, so that the light steps could run beside
the routes. Every make command had ``NUM_THREADS=8`` and ``SIGNOFF_OUT=build/signoff/release_1_2``, and every
sign-off run took ``--release``, as ``make signoff NUM_THREADS=8 OGD_SIGNOFF_FLAGS=--release
ECO_SIGNOFF_FLAGS=--release ECO833_SIGNOFF_FLAGS=--release SIGNOFF_OUT=build/signoff/release_1_2`` would run them.
The sign-off runs of the 1.30 ns and 1.25 ns revisions were given as the command lines that those targets run,
the 1.25 ns one without ``-D build=build/ogd``, which is its configuration's default. The four-state reset check
ran in the project's working copy on the same RTL. A first sign-off run of the 1.30 ns revision with both
``--release`` and ``--record`` stopped at once with SIGNOFF ERROR, since the command records figures only in a
run of its own; the run in the table followed it.

The build took 3 h 33 min of wall time, from 20:46 to 00:19 UTC; its steps add up to 4 h 39 min.

================================================ ================ =============================================
step                                             wall time        result
================================================ ================ =============================================
``make finish`` (synthesis to the 1.30 ns GDS)   1 h 17 min       detailed routing 46 min, 0 violations, 31 GB
``signoff run signoff/ogd.toml --release``       21 min           SIGNOFF PASS, 29 passed
own checks of 1.30 ns, ``make scan_shift`` to    16 min           all pass, beside the sign-off run
``make eco_room``
``make eco_repair`` (1.25 ns)                    5 min            beside the sign-off run
``make eco_833_repair`` (1.20 ns)                7 min            beside the sign-off run
``make eco_finish`` (1.25 ns route and finish)   32 min           routing 30 min, 0 violations
``make eco_833_finish``                          34 min           routing 31 min, 0 violations
own checks of 1.25 ns, ``make eco`` to           15 min           all pass, beside the 1.20 ns route
``make eco_drop_phase``
``signoff run signoff/ogd_eco.toml --release``   23 min           SIGNOFF PASS, 30 passed
own checks of 1.20 ns, ``make eco_833`` to       18 min           all pass, beside the 1.25 ns sign-off run
``make eco_833_drop_phase``
``make eco_833_signoff`` with ``--release``      20 min           SIGNOFF PASS, 30 passed
``make views``                                   11 min           pass, beside the 1.20 ns sign-off run
================================================ ================ =============================================

Verdicts
========

::

    SIGNOFF PASS ogd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ogd_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS ogd_eco_833: 30 passed; not applicable: antenna, rebuilt, levels, faults

Record passed 17 of 17 in each: every recorded figure lies within its tolerance of ``runs/signoff.csv``, which
then held release 1.1.1's figures. The lock check passed 3 of 3 items in each run.

Own checks
==========

=============================== ================================================================================
make target                     result
=============================== ================================================================================
``fourstate``                   FOURSTATE PASS
``scan_shift``                  PASS, 16 chains of 14,019 flops shift through the 1.30 ns netlist
``check_floorplan``             PASS, 52.0% of the L core placed (19,708 of 37,865 um2)
``check_routed``                PASS, 54.0% of the L core routed at 1.30 ns (20,429 um2)
``check_chains``                PASS, 16 chains, 929 to 930 flops on ``clk``, 78 on ``reg_clk``
``check_bumps``                 the committed feed points match the placed design
``drop_phase``                  ``ir`` passed 2 of 2 items at 1.30 ns with the bumps at a 20 um phase: 1.3596% on
                                VDD, 1.5053% on VSS
``eco_room``                    PASS, -6.1 ps at 1.25 ns on the flow's extraction, 1 failing endpoint, 22 cells
                                on failing paths (0.03%)
``eco``                         PASS: 190 cells touched (0.23%; 70 added, 86 swapped, 2 resized, 32 moved), SLVT
                                128 (0.15%), setup +28.4 ps and hold +7.5 ps on its own extraction (+30.3 ps and
                                +8.2 ps at global route); routing 30 minutes, 0 violations
``eco_scan_shift``              PASS, 16 chains through the 1.25 ns netlist
``eco_routed``, ``eco_chains``  PASS, 54.0% routed (20,434 um2); the same 16 chains
``eco_drop_phase``              ``ir`` passed 2 of 2 items at 1.25 ns: 1.3809% on VDD, 1.5296% on VSS
``eco_833``                     PASS: 238 cells touched (0.29%; 70 added, 127 swapped, 7 resized, 34 moved), SLVT
                                171 (0.20%), setup +1.0 ps and hold +7.5 ps on its own extraction (+5.9 ps and
                                +8.2 ps at global route); routing 31 minutes, 0 violations
``eco_833_scan_shift``          PASS, 16 chains through the 1.20 ns netlist
``eco_833_routed``,             PASS, 54.0% routed (20,434 um2); the same 16 chains
``eco_833_chains``
``eco_833_drop_phase``          ``ir`` passed 2 of 2 items at 1.20 ns: 1.4040% on VDD, 1.5559% on VSS
``views``                       pass for all three revisions: 400 pins, both Liberty models, every slack of the
                                standalone constraints within 0.001 ps of the project's; the three LEF files are
                                equal byte for byte (10 min 32 s)
=============================== ================================================================================

Each ``*_drop_phase`` target wrote its revision's configuration with the feed points of the 20 um phase into the
revision's build folder, and the sign-off command read that copy with ``--only ir``, so its verdict is SIGNOFF
PARTIAL by design: only the ``ir`` check ran.

Figures against release 1.1.2
=============================

Each figure is from the revision's sign-off run or own check in r17, beside r16's (release 1.1.2).

======================================= ================= ================= =================
figure                                  1.30 ns           1.25 ns           1.20 ns
======================================= ================= ================= =================
setup at SS, r17                        +43.883 ps        +28.403 ps        +1.002 ps
setup at SS, r16                        +44.914 ps        +24.324 ps        +3.045 ps
hold at FF, r17 (TT, SS)                +5.672 ps         +7.497 ps         +7.504 ps
                                        (+13.9, +28.4)    (+16.0, +29.9)    (+16.0, +29.9)
hold at FF, r16 (TT, SS)                +6.338 ps         +8.199 ps         +8.199 ps
                                        (+14.7, +29.0)    (+15.7, +29.1)    (+15.7, +29.0)
drop VDD, VSS, committed bumps, r17     1.2351%, 1.5549%  1.2546%, 1.5797%  1.2757%, 1.6066%
the same, r16                           1.2349%, 1.5547%  1.2543%, 1.5796%  1.2753%, 1.6066%
drop VDD, VSS, 20 um phase, r17         1.3596%, 1.5053%  1.3809%, 1.5296%  1.4040%, 1.5559%
the same, r16                           1.3591%, 1.5064%  1.3804%, 1.5309%  1.4036%, 1.5571%
power at TT (in the SRAMs), r17         89.59 (61.79) mW  91.65 (62.74) mW  93.88 (63.78) mW
the same, r16                           89.76 (61.78) mW  91.82 (62.74) mW  94.06 (63.78) mW
cells touched, r17 (r16)                .                 190 (114)         238 (202)
SLVT cells, r17 (r16)                   42 (76)           128 (142)         171 (218)
routed utilization, r17 (r16)           54.0% (53.9%)     54.0% (53.9%)     54.0% (53.9%)
wire length, r17 (r16)                  488,675 um        488,683 um        488,687 um
                                        (483,095)         (483,114)         (483,093)
clock skew, port skew, clock slew, r17  58.4, 13.8,       58.8, 13.9,       58.8, 13.8,
                                        25.1 ps           25.2 ps           25.2 ps
the same, r16                           49.4, 14.0,       49.0, 14.3,       49.0, 14.3,
                                        21.4 ps           21.4 ps           21.4 ps
cell area, placed cells, r17            11,892 um2,       11,897 um2,       11,897 um2,
                                        83,357            83,427            83,427
cell area, placed cells, r16            11,868 um2,       11,871 um2,       11,871 um2,
                                        83,157            83,201            83,201
logic cells of the netlist, r17 (r16)   70,471 (70,088)   same netlist      same netlist
======================================= ================= ================= =================

Bench, gate-level runs, coverage, mutants, equivalence, LVS, DRC and routing gave the same items as in r16 in each
revision: 16 of 16 bench items, 24 of 24 gate-level runs, 99.7% of lines and 99.5% of branches, 30 of 30 mutants
and 18 of 20 in control (the two survivors are the listed ones), 0 DRC markers outside the rules that stock blocks
break, and 0 routing violations.

Worst paths:

- 1.30 ns setup: ``lane[0].u_lane.u_ctrl.offer_bin[2]`` into ``lane[0].u_lane.u_decoder.candidate_ranges[19]``,
  the bin decode loop. Hold at FF: ``lane[3].u_lane.point_data[41]`` into ``lane[3].u_lane.queue[239]``, in both
  modes.
- 1.25 ns setup: ``lane[1].u_lane.u_ctrl.offer_bin[1]`` into ``lane[1].u_lane.u_decoder.candidate_ranges[43]``.
  Hold at FF: ``lane[0].u_lane.point_data[8]`` into ``lane[0].u_lane.queue[206]``, in both modes.
- 1.20 ns setup: ``lane[0].u_lane.u_ctrl.offer_bin[1]`` into ``lane[0].u_lane.u_decoder.candidate_ranges[49]``.
  Hold at FF: ``lane[0].u_lane.point_data[8]`` into ``lane[0].u_lane.queue[206]``, in both modes.

The new flop and its gates sit at the input port, far from these paths; every worst path lies inside a lane, as in
release 1.1.2. Setup at 1.20 ns is the figure that moved most: its repair reached +5.9 ps at global route, against
its 5 ps margin, and detailed routing took 4.9 ps of it.

Memory
======

Detailed routing of the 1.30 ns flow peaked at 31 GB of resident memory, and each ECO route at about 30 GB, so no
sign-off run ran beside a route. The sign-off runs of the 1.25 ns and 1.20 ns revisions were first started side by
side; with the 1.20 ns own checks beside them they held 44 of the 47 GB, and the 1.20 ns run was stopped after 5
minutes and started again once the 1.25 ns run had ended. Its verdict above is from the second start.

Lane costs
==========

The floorplan page's cost of a depth swap and of a subtree start comes from ``runs/r17_lane_costs.sv``, a probe
bound into every lane's control, compiled with the bench of the sign-off command's bench check at ``de6beb5`` and
run with ``+test=workload`` and ``+test=subtrees`` (seed 1, ``clk`` at 1.30 ns; both runs passed). It prints the
idle cycles of a lane between two bins:

=============================== ========================================= =========================================
idle cycles                     workload                                  subtrees
=============================== ========================================= =========================================
at a depth swap                 7: 20, 8: 69, 9: 142, 10: 61, 21: 4;      7: 15, 8: 42, 9: 79, 10: 36, 21: 4;
                                mean 9.0 over 296                         mean 9.1 over 176
across a subtree start, after   7: 25, 8: 40, 9: 4; mean 7.7 over 69      7: 48, 8: 45, 9: 3; mean 7.5 over 96
the lane's previous subtree
inside a depth                  1: 123                                    1: 34
=============================== ========================================= =========================================

A subtree of 1,600 nodes over 10 depths takes 12,800 bins, 9 swaps of about 9 cycles and a start of about 8, so it
decodes 12,800 bins in about 12,889 cycles: 0.99 bins a cycle. That figure is computed from the measured costs;
no such subtree was run. The start count leaves out each lane's first subtree of the run, which has no bin before
it. Each run has four swaps of 21 cycles, one a lane; where in the run they fall was not looked into.

Record renewed
==============

After the release runs, one run of each revision with ``--record --only
bench,size,placement,routing,power,slack,constrained,exceptions`` (output in ``build/signoff/record_1_2/``, 14 to
15 minutes each, one after the other) wrote r17's figures into ``runs/signoff.csv``. Every figure equals that of
the revision's release run, for example setup 0.043883, 0.028403 and 0.001002 ns and 82,529 cells after
synthesis. Each run's verdict is SIGNOFF PARTIAL by design, with the record check not applicable.

CI
==

``bash .ci/run`` with HOME set to a new, empty folder, in a fresh clone of ``c67b8f3``, passed in 1,075 s: lock,
design, bench, coverage and mutants (2 of 2) passed, both ECO configurations were read, the bin order proof and the
four-state check passed, and the flow through placement, the early sign-off run, the floorplan and bump checks
and the 24 unit tests passed. Its ``8_placed.def`` equals the release build's byte for byte.

Hashes
======

``runs/r17_sha256.txt`` lists the SHA-256 of every database, netlist and DEF file of the three revisions and of
their hand-off views, as this run left them, and of the tools and kit files, which equal those of
``runs/r15_sha256.txt``.
