=====================================================
r16: release run of 1.1.2 on the build machine of r15
=====================================================

r16 is the release run of release 1.1.2, whose ``make signoff`` runs the same own checks for every revision (the
four-state reset check, the floorplan and scan chain checks of the 1.25 ns layout, and the drop with the bump
lattice at a 20 um phase for all three revisions). r15, the first release run of these recipes, stopped after the
1.30 ns flow, because the flow rebuilt from an empty folder on the current build machine gave a routed layout that
differs from r14's (runs/r15). r15 found the cause in the build machine: every stage repeats itself byte for byte
there, and every committed stage input equals r14's. This run takes that machine as the build machine of the
release, finishes r15's build with the release command, and records the hashes of every database that it signs off.

What ran
========

In a fresh clone of ``713075d`` under the project's home (so that the sign-off command's lock check compares the
locked limits), with ``build`` linked to r15's build folder::

    make signoff NUM_THREADS=8 OGD_SIGNOFF_FLAGS=--release ECO_SIGNOFF_FLAGS=--release \
        ECO833_SIGNOFF_FLAGS=--release SIGNOFF_OUT=build/signoff/release_1_1_2

It began at 03:49 UTC and exited with status 0 at 09:19 UTC, after 5 h 30 min (330 minutes).

Before the run, the SHA-256 of every file that ``runs/r15_sha256.txt`` lists was read again: the 16 databases,
netlists and DEF files of the 1.30 ns flow, the four tool binaries and the 38 kit files all equal r15's. So the
build folder holds r15's databases as r15 made them, on the same tools and kit.

``713075d`` has the stage inputs of ``5ff2fde``, at which r15 built the 1.30 ns flow from an empty folder, and of
``2a0b120`` (r14): r15 showed that ``0bcdf1a`` rewrote no stage key, and ``858e8be`` and ``713075d`` changed only
recipes that expand to the same commands, and documents. Which stages ran:

========================================= ======================================================================
stage                                     in r16
========================================= ======================================================================
1.30 ns flow, synthesis to finish         none ran: every key and database was r15's
1.25 ns ECO repair                        did not run: r15's repaired database, key unchanged
1.25 ns ECO route and finish              ran (r15 had stopped its route at 30%)
1.20 ns ECO repair, route and finish      ran
views of the three revisions              ran, every view
========================================= ======================================================================

Verdicts
========

::

    SIGNOFF PASS ogd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ogd_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS ogd_eco_833: 30 passed; not applicable: antenna, rebuilt, levels, faults

Record passed 17 of 17 in each: every recorded figure lies within its tolerance of ``runs/signoff.csv``, which
holds release 1.1.1's figures. The lock check passed 3 of 3 items in each run.

Own checks
==========

=============================== ================================================================================
make target                     result
=============================== ================================================================================
``fourstate``                   FOURSTATE PASS
``scan_shift``                  PASS, 16 chains of 14,018 flops shift through the 1.30 ns netlist
``check_floorplan``             PASS, 51.9% of the L core placed (19,662 of 37,865 um2)
``check_routed``                PASS, 53.9% of the L core routed at 1.30 ns (20,405 um2)
``check_chains``                PASS, 16 chains, 929 to 930 flops on ``clk``, 78 on ``reg_clk``
``check_bumps``                 the committed feed points match the placed design
``drop_phase``                  ``ir`` passed 2 of 2 items at 1.30 ns with the bumps at a 20 um phase: 1.3591% on
                                VDD, 1.5064% on VSS (20 minutes)
``eco_room``                    PASS, -5.1 ps at 1.25 ns on the flow's extraction, 80 cells on failing paths
                                (0.10%)
``eco``                         PASS: 114 cells touched (0.14%; 44 added, 68 swapped, 2 resized), SLVT 142
                                (0.17%), setup +24.3 ps and hold +8.2 ps on its own extraction; routing 64
                                minutes, 0 violations
``eco_scan_shift``              PASS, 16 chains through the 1.25 ns netlist
``eco_routed``, ``eco_chains``  PASS, 53.9% routed (20,408 um2); the same 16 chains
``eco_drop_phase``              ``ir`` passed 2 of 2 items at 1.25 ns: 1.3804% on VDD, 1.5309% on VSS
``eco_833``                     PASS: 202 cells touched (0.24%; 44 added, 143 swapped, 15 resized), SLVT 218
                                (0.26%), setup +3.0 ps and hold +8.2 ps on its own extraction (+5.0 ps and
                                +8.1 ps at global route); routing 55 minutes, 0 violations
``eco_833_scan_shift``          PASS, 16 chains through the 1.20 ns netlist
``eco_833_routed``,             PASS, 53.9% routed (20,409 um2); the same 16 chains
``eco_833_chains``
``eco_833_drop_phase``          ``ir`` passed 2 of 2 items at 1.20 ns: 1.4036% on VDD, 1.5571% on VSS
``views``                       pass for all three revisions: 400 pins, both Liberty models, every slack of the standalone constraints
                                within 0.001 ps of the project's; the three LEF files are equal byte for byte
=============================== ================================================================================

Each ``*_drop_phase`` target wrote its revision's configuration with the feed points of the 20 um phase into the
revision's build folder, and the sign-off command read that copy with ``--only ir``, so its verdict is SIGNOFF
PARTIAL by design: only the ``ir`` check ran.

Figures against release 1.1.1
=============================

Each figure is from the revision's sign-off run or own check in r16, beside r14's (release 1.1.1). The 20 um phase
drop and the routed utilization of the 1.25 ns revision stood from r11 in release 1.1.1; the 20 um phase drop of
the 1.30 ns revision was not run before r15.

======================================= ================= ================= =================
figure                                  1.30 ns           1.25 ns           1.20 ns
======================================= ================= ================= =================
setup at SS, r16                        +44.914 ps        +24.324 ps        +3.045 ps
setup at SS, r14                        +39.398 ps        +25.631 ps        +4.716 ps
hold at FF, r16 (TT, SS)                +6.338 ps         +8.199 ps         +8.199 ps
                                        (+14.7, +29.0)    (+15.7, +29.1)    (+15.7, +29.0)
hold at FF, r14 (TT, SS)                +5.242 ps         +8.003 ps         +8.005 ps
                                        (+14.4, +22.9)    (+15.4, +27.9)    (+15.4, +27.9)
drop VDD, VSS, committed bumps, r16     1.2349%, 1.5547%  1.2543%, 1.5796%  1.2753%, 1.6066%
the same, r14                           equal             equal             equal
drop VDD, VSS, 20 um phase, r16         1.3591%, 1.5064%  1.3804%, 1.5309%  1.4036%, 1.5571%
the same, earlier                       not run           1.38%, 1.53% r11  1.4036%, 1.5571%
power at TT (in the SRAMs), r16         89.76 (61.78) mW  91.82 (62.74) mW  94.06 (63.78) mW
the same, r14                           89.76 (61.78) mW  91.82 (62.74) mW  94.06 (63.78) mW
cells touched, r16 (r14)                .                 114 (94)          202 (197)
SLVT cells, r16 (r14)                   76 (76)           142 (122)         218 (213)
routed utilization, r16 (earlier)       53.9% (53.9%)     53.9% (53.9% r11) 53.9% (53.9%)
wire length, r16 (r14)                  483,095 um        483,114 um        483,093 um
                                        (483,095)         (483,121)         (483,108)
clock skew, port skew, clock slew, r16  49.4, 14.0,       49.0, 14.3,       49.0, 14.3,
                                        21.4 ps           21.4 ps           21.4 ps
the same, r14                           46.9, 14.5,       47.0, 14.8,       46.9, 14.8,
                                        21.4 ps           21.4 ps           21.4 ps
cell area, placed cells, r16            11,868 um2,       11,871 um2,       11,871 um2,
                                        83,157            83,201            83,201
======================================= ================= ================= =================

Bench, gate-level runs, coverage, mutants, equivalence, LVS, DRC and routing gave the same items as in r14 in
each revision: 16 of 16 bench items, 24 of 24 gate-level runs, 99.7% of lines and 99.5% of branches, 30 of 30
mutants and 18 of 20 in control (the two survivors are the listed ones), 0 DRC markers outside the 17 rules that stock
blocks break, and 0 routing violations.

The worst setup path at 1.25 ns runs from ``lane[1].u_lane.u_input.read_pointer[1]`` into
``lane[1].u_lane.u_decoder.window[8]``, and at 1.20 ns from ``lane[0].u_lane.u_ctrl.decode_pending`` into
``lane[0].u_lane.u_decoder.candidate_ranges[57]``. The worst hold path at FF of both ECO revisions runs from
``lane[0].u_lane.u_decoder.context_state[683]`` into the scan input of ``lane[0].u_lane.u_ctrl.level_count[5]``, in
both modes.

Why the figures differ
======================

The 1.30 ns databases are r15's, which differ from r14's from detailed routing on, for the reason that r15 found:
the build machine. Every figure read after routing follows those routes. Setup at 1.30 ns is 5.5 ps better; the
worst setup path runs from ``lane[1].u_lane.u_ctrl.decode_pending`` into
``lane[1].u_lane.u_decoder.candidate_ranges[48]`` (``[41]`` in r14). Hold at FF is 1.1 ps better, from
``lane[1].u_lane.u_decoder.context_state[1521]`` into the scan input of ``lane[0].u_lane.u_map.gather_word[7]``.
Both ECOs start from that database, with less setup to repair at 1.25 ns (-5.1 ps against -10.6 ps on the flow's
extraction) and -55.1 ps against -60.6 ps at 1.20 ns, and their repairs touched other cells: 114 at 1.25 ns (94
in r14) and 202 at 1.20 ns (197). The drop with the committed bumps is equal, and the wire length and the cell
area are nearly equal, since the cells and their places up to global routing are r14's.

Views and picture against r15
=============================

r15 built the 1.30 ns views from the same database into a folder of its own (four sessions of two threads, as
now). Against them, r16's LEF, fast Liberty model, four SDC files, eight slack files and Liberty port list are equal
byte for byte. The slow Liberty model lists the two setup groups of ``reg_rst_n`` (against ``clk`` and ``reg_clk``)
in the other order, with the same values: the writer's order that the integration notes list. The three
revisions' LEF files are equal byte for byte. ``make routed_image`` drew the 1.30 ns layout again after the run
without running any stage, and the picture equals r15's byte for byte; it is now ``runs/ogd_routed.png``.

Hashes
======

``runs/r16_sha256.txt`` lists the SHA-256 of the databases, netlists and DEF files of both ECOs and of the hand-off
views of the three revisions, as this run left them. Those of the 1.30 ns flow, the tools and the kit files are in
``runs/r15_sha256.txt``, and equal this run's (read before the run, above).

CI
==

``bash .ci/run`` with HOME set to a new, empty folder, in a fresh clone of ``v1.1.2`` (``28af692``), passed in 2,104
s (35 min 4 s). It ran the sign-off command's lock, design, bench, coverage and mutant checks (design, bench,
coverage and mutants passed; lock not applicable outside the project's home), ``signoff validate`` on both ECO
configurations, the bin order proof, the four-state reset check (FOURSTATE PASS), the flow through placement, the
early sign-off run, the floorplan and bump checks and the 24 tests of the own checks. Its ``8_placed.def`` equals
r15's byte for byte.

A first attempt ran ``bash .ci/run`` under ``env -i`` with only HOME and a bare PATH set. It failed at once: the
sign-off command reported that the SRAM macro has no behavioural model, since it finds that model in the kit
through the machine's ``FLOW_HOME``, which ``env -i`` removed. CI therefore needs the machine's kit settings, and
only HOME may be empty.
