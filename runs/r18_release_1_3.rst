==================================================================
r18 to r20: release 1.3, every slice whose header the port took
==================================================================

Release 1.3 mends ``STATUS`` bit 0 and the dispatcher for a slice whose header the input register took before a
write of 0 to ``CTRL.enable`` took effect: the dispatcher took a header only while the enable was 1, so such a
header waited unseen, and a core reset then dropped it. RTL commit ``85e77af`` lets the dispatcher take a header
whenever no slice is open and counts the headers that the input register holds and the dispatcher has not taken;
``STATUS`` bit 0 is the open slice or a nonzero count. The RTL changed, so all three revisions were built again.
The first build, r18, failed sign-off and the utilization target; r19 and r20 are the runs after its diagnosis.

The bench before and after the mend
===================================

The testbench of this release clears ``CTRL.enable`` in its ``registers`` run once the port has taken the next
slice's header, polls ``STATUS`` until bit 0 falls and requires that slice to have closed by then; its
``core_reset`` run waits for every slice whose header was taken before it resets the core. Verilator, period
1.3 ns, each test run with seeds 1 to 6:

============================== ====== ==========================================================================
RTL                            lanes  result
============================== ====== ==========================================================================
release 1.2 (``428e975``)      4, 3   ``registers`` fails in every seed with "STATUS 00000000 with CTRL.enable 0
                                      while a slice whose header was taken before the write has not closed";
                                      ``core_reset`` fails in every seed with "a slice whose header was taken
                                      before CTRL.enable fell did not close while it was 0"
``85e77af``                    4      ``registers`` and ``core_reset`` pass in every seed; the sign-off
                                      command's bench passes 16 of 16 items, workload 484 nodes per 1,000 cycles
``85e77af``                    3      ``registers`` and ``core_reset`` pass in every seed; ``workload``,
                                      ``reg_reset``, ``stalls``, ``small``, ``mixed``, ``subtrees``,
                                      ``full_level``, ``deep`` and ``dense`` pass in seeds 1 and 2 (workload 365
                                      nodes per 1,000 cycles)
============================== ====== ==========================================================================

The three-lane build sets ``LANES = 3`` in a copy of ``rtl/ogd.sv`` outside the repository, and its cases come from
a copy of the model with ``LANES = 3``. That model writes no ``errors`` case (its slice 7 expects a header error
that a three-lane header does not raise) and no ``unequal`` case (which puts subtrees on lanes 2 and 3 by hand),
so those two runs were not made in three lanes. The testbench reads the lane count from the ``ID`` register only
in its ``registers`` run, so in a three-lane build the empty slices of the ``core_reset`` run carry four-lane
headers, which the block takes as header errors: that run checks the reset there, not three-lane decoding.

r18: the first build
====================

In a fresh clone of ``85e77af`` with an empty build folder, ``make NUM_THREADS=8 finish`` took 1 h 20 min
(31.7 GB at most, in detailed routing). Synthesis gave 82,587 cells and 18,626.5 um2 (release 1.2: 82,541 and
18,633.7). The flow's last report read setup +44.9 ps and hold +1.2 ps, with 83,618 cells of 11,912 um2. Then::

    FAIL  slack        40 of 42 items passed
            fail hold/func/FF: -0.005299 ns (at least 0), scan_in[11] to lane[2].u_lane.u_map.word_valid[175]$_SDFFE_PP0P_/SI
            fail hold/shift/FF: -0.005299 ns (at least 0), scan_in[11] to lane[2].u_lane.u_map.word_valid[175]$_SDFFE_PP0P_/SI
    SIGNOFF FAIL ogd (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults

    utilization 54.0% of the L core (20449 of 37865 um2)
    FAIL floorplan_utilization: utilization 54.0% is over 54%

    eco repair: FAIL: utilization 54.02% is over 54%          (make eco_833_repair)

The other own checks that ran passed (four-state, scan shift, placed floorplan, chains, bumps), and so did the
1.25 ns repair. The build was stopped there.

Hold. The input delay of a scan input refers to the clock arrival of a register near the mean. Sign-off put that
arrival at 159.0 ps and the flow's extraction at 165.5 ps, so sign-off read the path from ``scan_in[11]``, one
input buffer long, 6.5 ps worse than the flow. The functional port registers already get 20 ps of hold
uncertainty while repairing for this loss; the 16 registers behind the scan inputs did not. Commit ``082db74``
gives them the same.

Area. The layout came out 20 um2 larger than release 1.2's with the same flow. Of the 11,912 um2, repair had
spent 1,557 buffers and 278 um2 on the scan enable, whose 14,022 loads it buffered first for fanout and then for
slew, with 462 BUFx12f and 92 BUFx16f cells. Commit ``0dacaa3`` builds that net a tree by location before repair
(``flow/fanout_tree.tcl``): groups of 24 loads, one buffer at each group's centre, level by level (585, 25 and 2
buffers), which repair then sizes. On r18's global placement, the placed cell area fell from 11,287 to 11,063 um2
with no slew, capacitance or fanout miss.

r19: the hold mend alone
========================

r19 ran r18's stages again from the clock tree with ``082db74``. Repair added 5 more hold buffers at the tree
(4,430), and its global route read the same slacks as r18's (setup +16.5 ps, hold +9.2 ps). Its area would
therefore have stayed over the target, so it was stopped at the start of detailed routing.

r20: the release build
======================

r20 ran in a fresh clone, at ``0dacaa3`` for the flow. It took r18's stages up to global placement, whose inputs
the two fixes leave as they were, and built every later stage again. Those seven stages are equal byte for byte
to the ones that a build of ``0dacaa3`` from an empty build folder made beside it (``1_synth.v`` and
``2_floorplan.odb`` to ``7_global_place.odb``, compared by SHA-256). From detailed placement to the final
database the flow took 1 h 8 min (31.8 GB at most, in detailed routing, which ended with 0 violations).

The scan shift check then failed on the first final netlist. Icarus rejected the 612 nets of the scan enable
tree, because ``flow/fanout_tree.tcl`` names each one after its buffer and a Verilog module has one namespace
for nets and instances. Commit ``b103b69`` makes the finish stage of the flow and of both ECOs rename such nets
before it writes the views, and the finish stage alone ran again (7 min). Naming the nets apart in
``flow/fanout_tree.tcl`` itself would have meant building every stage from detailed placement again. So the
databases before the final one still give the tree's nets their buffers' names.

The 1.20 ns repair at its 5 ps margin reached +5.2 ps at global route, about what r17's repair reached before
detailed routing took 4.9 ps of it. Commit ``b6e8b64`` raises the margin to 10 ps, and the repair ran again
before the 1.20 ns route, reaching +10.4 ps at global route: 199 cells touched, 2.7 um2 added.

=================================== ======================= ======================= =======================
figure                              r17 (release 1.2)       r18                     r20
=================================== ======================= ======================= =======================
placed cell area (flow)             11,281 um2              11,287 um2              11,065 um2
design area after the tree (flow)   20,400 um2              20,427 um2              20,205 um2
hold buffers at the tree, at        4,306, 382              4,425, 301              4,433, 339
global route
scan enable tree                    .                       1,557 buffers, 278 um2  625 buffers, 57.5 um2
1.30 ns setup, hold at FF           +43.9 ps, +5.7 ps       +44.9 ps, -5.3 ps       +45.9 ps, +6.5 ps
(sign-off)
1.30 ns routed utilization          54.0% (20,429 um2)      54.0% (20,449 um2)      53.4% (20,232 um2)
=================================== ======================= ======================= =======================

The release runs
----------------

After the flow, each target that ``make signoff`` runs was run on its own, in the order below, with
``NUM_THREADS=8`` and ``SIGNOFF_OUT=build/signoff/release_1_3``; every sign-off run took ``--release``, as
``make signoff NUM_THREADS=8 OGD_SIGNOFF_FLAGS=--release ECO_SIGNOFF_FLAGS=--release
ECO833_SIGNOFF_FLAGS=--release SIGNOFF_OUT=build/signoff/release_1_3`` would run them. The sign-off runs of the
1.30 ns and 1.25 ns revisions were given as the command lines that those targets run, the 1.25 ns one without
``-D build=build/ogd``, which is its configuration's default.

================================================ ================ =============================================
step                                             wall time        result
================================================ ================ =============================================
``signoff run signoff/ogd.toml --release``       20 min           SIGNOFF PASS, 29 passed
own checks of 1.30 ns, ``make fourstate`` to     17 min           all pass, beside the sign-off run
``make eco_room``
``make eco_repair`` (1.25 ns)                    5 min            beside the sign-off run
``make eco_833_repair`` (1.20 ns), 5 ps margin   7 min            +5.2 ps at global route; replaced
``make eco_833_repair`` at ``b6e8b64``           6 min            +10.4 ps at global route
``make eco_finish`` (1.25 ns route and finish)   32 min           routing 30 min, 0 violations
``make eco_833_finish`` at ``b6e8b64``           27 min           stopped by DRT-1231 in the second
                                                                  optimization pass of detailed routing
own checks of 1.25 ns, ``make eco`` to           14 min           all pass, beside the 1.20 ns route
``make eco_drop_phase``
``signoff run signoff/ogd_eco.toml --release``   17 min           SIGNOFF PASS, 30 passed
``make eco_833_repair`` at ``de547a2``           6 min            +10.4 ps at global route, beside the 1.25 ns
                                                                  sign-off run
``make eco_833_finish`` at ``de547a2``           27 min           routing 26 min, 0 violations
own checks of 1.20 ns, ``make eco_833`` to       16 min           all pass, beside the 1.20 ns sign-off run
``make eco_833_drop_phase``
``make eco_833_signoff`` with ``--release``      17 min           SIGNOFF PASS, 30 passed
``make views``                                   10 min           pass, beside the 1.20 ns sign-off run
================================================ ================ =============================================

Verdicts
--------

::

    SIGNOFF PASS ogd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ogd_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS ogd_eco_833: 30 passed; not applicable: antenna, rebuilt, levels, faults

Record passed 17 of 17 in each: every recorded figure lies within its tolerance of ``runs/signoff.csv``, which
then held release 1.2's figures. The lock check passed 3 of 3 items in each run.

Own checks
----------

=============================== ================================================================================
make target                     result
=============================== ================================================================================
``fourstate``                   FOURSTATE PASS
``scan_shift``                  PASS, 16 chains of 14,021 flops shift through the 1.30 ns netlist
``check_floorplan``             PASS, 51.5% of the L core placed (19,491 of 37,865 um2)
``check_routed``                PASS, 53.4% of the L core routed at 1.30 ns (20,232 um2)
``check_chains``                PASS, 16 chains, 929 to 930 flops on ``clk``, 78 on ``reg_clk``
``check_bumps``                 the committed feed points match the placed design
``drop_phase``                  ``ir`` passed 2 of 2 items at 1.30 ns with the bumps at a 20 um phase: 1.3596% on
                                VDD, 1.5067% on VSS
``eco_room``                    PASS, -4.1 ps at 1.25 ns on the flow's extraction, 3 failing endpoints, 51 cells
                                on failing paths (0.06%)
``eco``                         PASS: 99 cells touched (0.12%; 32 added, 63 swapped, 3 resized, 1 moved), SLVT
                                176 (0.21%), setup +25.6 ps and hold +8.0 ps on its own extraction (+25.3 ps and
                                +8.0 ps at global route); routing 30 minutes, 0 violations
``eco_scan_shift``              PASS, 16 chains through the 1.25 ns netlist
``eco_routed``, ``eco_chains``  PASS, 53.4% routed (20,234 um2); the same 16 chains
``eco_drop_phase``              ``ir`` passed 2 of 2 items at 1.25 ns: 1.381% on VDD, 1.531% on VSS
``eco_833``                     PASS: 199 cells touched (0.24%; 32 added, 151 swapped, 14 resized, 2 moved),
                                SLVT 266 (0.32%), setup +9.3 ps and hold +8.0 ps on its own extraction (+10.4 ps
                                and +8.0 ps at global route); routing 26 minutes, 0 violations
``eco_833_scan_shift``          PASS, 16 chains through the 1.20 ns netlist
``eco_833_routed``,             PASS, 53.4% routed (20,235 um2); the same 16 chains
``eco_833_chains``
``eco_833_drop_phase``          ``ir`` passed 2 of 2 items at 1.20 ns: 1.4041% on VDD, 1.5573% on VSS
``views``                       pass for all three revisions: 400 pins, both Liberty models, every slack of the
                                standalone constraints within 0.001 ps of the project's; the three LEF files are
                                equal byte for byte (10 min)
=============================== ================================================================================

Each ``*_drop_phase`` target wrote its revision's configuration with the feed points of the 20 um phase into the
revision's build folder, and the sign-off command read that copy with ``--only ir``, so its verdict is SIGNOFF
PARTIAL by design: only the ``ir`` check ran.

CI and the record
-----------------

``bash .ci/run``, with HOME set to a new, empty folder and a new, empty build folder, passed in a fresh clone of
``de547a2``, the last commit before this release's documents, in 13 min 0 s. Its placed DEF is equal byte for
byte to the release build's. After the release runs, ``runs/signoff.csv`` was renewed from the same databases by
one run of each revision with ``--record`` and
``--only bench,size,placement,routing,power,slack,constrained,exceptions`` (11 to 12 minutes each, one after the other). Its figures equal those of the release runs.
