=====================================================================
r15: release run of the own checks, stopped at a rebuild that differs
=====================================================================

r15 was to be the release run of ``0bcdf1a``, which makes ``make signoff`` run the same own checks for every
revision: the four-state reset check, the floorplan and scan chain checks of the 1.25 ns layout, and the drop with
the bump lattice at a 20 um phase for all three revisions. The build folder of r14 was gone, so every stage had to
be rebuilt. The rebuilt 1.30 ns layout differs from r14's from detailed routing on, and the run was stopped there
to find the cause. Only the 1.30 ns revision was then signed off, on its rebuilt layout, under ``0bcdf1a``'s recipes; release 1.1.2 was not
tagged.

What ran
========

1. ``make NUM_THREADS=8 eco_finish eco_833_finish`` in a fresh clone of ``5ff2fde`` with a new, empty build folder,
   from 22:22 UTC. ``5ff2fde`` has the stage inputs of ``v1.1.1`` (only documents changed between them), so this
   is the build that r14 made. Synthesis to the final 1.30 ns database took 2 h 30 min, detailed routing 97 minutes
   of it. The 1.25 ns ECO's repair ran; its routing was stopped at 30% once the divergence below was seen, and the
   1.20 ns ECO did not start.
2. In a fresh clone of ``0bcdf1a`` on the same build folder, ``make finish`` and ``make eco_repair`` ran no stage,
   and none of the 13 stage keys of the 1.30 ns flow nor the three of the 1.25 ns ECO was rewritten (their
   SHA-256 and time stamps were compared before and after). So ``0bcdf1a`` changes no stage key, as intended.
3. The own checks of the 1.30 ns revision that ``make signoff`` runs, each as its own make target in that clone,
   with ``SIGNOFF_OUT=build/signoff/r15``.
4. Repeat runs of three stages on copies of their input databases, each with 8 threads into a folder of its own,
   to see whether a stage repeats itself on this machine.
5. The views of the 1.30 ns revision twice, once as ``0bcdf1a`` builds them (four sessions of two threads) and once
   as before it (four sessions of eight threads), each into a folder of its own.

6. Once the repeat of detailed routing had ended, ``signoff run signoff/ogd.toml --release --out
   build/signoff/r15/ogd`` on the rebuilt 1.30 ns databases, from the project's working copy at ``0bcdf1a`` with
   only documents changed.

Not run: the routing and finish of either ECO, their own checks, the two ECO sign-off runs, the ECO revisions'
views and a single ``make signoff``. The figures of the README stay those of r14.

The divergence
==============

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - figure
     - r11 and r14
     - r15
   * - placed picture, ``runs/ogd_layout.png``
     - drawn from the placed DEF
     - equal byte for byte
   * - hold buffers at CTS and global route
     - 4,464 + 347
     - 4,464 + 347
   * - placed cells, cell area, SLVT cells at 1.30 ns
     - 83,157, 11,868 um2, 76
     - 83,157, 11,868 um2, 76
   * - routed wire length
     - 483,095 um (sign-off run)
     - 483,094 um (router's log)
   * - routed picture, ``runs/ogd_routed.png``
     - drawn from the final DEF
     - 13,587 of 360,000 pixels differ
   * - worst hold on the flow's extraction
     - +4.9 ps
     - +6.34 ps
   * - 1.25 ns ECO start, flow's extraction
     - setup -10.6 ps
     - setup -5.1 ps, hold +6.3 ps
   * - 1.25 ns ECO after its repair
     - 94 touched: 44 added, 48 swapped, 2 resized; SLVT 122 cells
     - 114 touched: 44 added, 68 swapped, 2 resized; SLVT 142 cells

Every figure up to global routing that r11's record gives (hold buffers, cells, area) equals r15's, and the placed
picture equals the committed one.
The pixels that differ in the routed picture lie all over the standard-cell rows and none over the SRAMs. The
picture drawn from r15's final DEF with ``flow/image.py`` (as ``make routed_image`` draws it) is
``runs/r15_routed.png`` (since r16, release 1.1.2's ``runs/ogd_routed.png``, drawn again by ``make
routed_image`` and equal byte for byte); ``runs/ogd_routed.png`` stayed the released layout's until then. So the
routes differ, and every slack read after routing follows them.

Does a stage repeat itself here?
================================

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - stage run again
     - input
     - result against the first run
   * - global route (``global_route``)
     - r15's ``10_cts.odb``
     - ``11_global_route.odb`` equal byte for byte
   * - detailed route (``detail_route``)
     - r15's ``11_global_route.odb``
     - ``12_routed.odb`` equal byte for byte, and every line of the router's log but its times and memory
   * - finish (``finish``)
     - r15's ``12_routed.odb``
     - ``final.odb`` and ``final.def`` equal byte for byte, ``final.spef`` equal but for its date

Global routing, detailed routing and the finish stage each repeat themselves byte for byte on this machine at 8
threads, and the placed database equals r15's CI build (below) byte for byte. ``0bcdf1a`` and ``5ff2fde`` have
the stage inputs of ``2a0b120``, on which r14 ran. So the divergence comes neither from a committed file nor from
a run-to-run variation of these stages: it comes from the build machine. The machine of r15 was installed
afresh (its tool wrappers are dated 20:56 UTC on the day of the run, 86 minutes before it began), with an AMD EPYC processor that has AVX2 and FMA
and no AVX-512, OpenROAD 26Q2, Yosys 0.69 and KLayout 0.30.8. Which part of it differs from r14's machine, the
processor, a tool build or a kit file, is not known: r14 recorded neither its processor nor any hash of its
tools, kit files or databases, and its build folder is gone. Whether any database before detailed routing differs
from r14's in its bytes is not known either; every figure of those stages that r11's record gives is equal.

``runs/r15_sha256.txt`` lists the SHA-256 of every database of this run's 1.30 ns flow, of the tool binaries and of
the kit files that the flow reads, with the machine's processor, so that a later rebuild can be compared byte for
byte. No such list exists for r14, whose build folder is gone.

The own checks on the rebuilt 1.30 ns layout
============================================

These ran on r15's databases, which differ from r14's after routing, so their figures are not release figures.

=============================== ================================================================================
make target                     result
=============================== ================================================================================
``fourstate``                   FOURSTATE PASS (2 s)
``check_floorplan``             PASS, 51.9% of the L core placed
``check_routed``                PASS, 53.9% of the L core routed (20,405 of 37,865 um2)
``check_chains``                PASS, 16 chains, 929 to 930 flops on ``clk``, 78 on ``reg_clk``
``check_bumps``                 the committed feed points match the placed design
``drop_phase``                  the sign-off command's ``ir`` check passed 2 of 2 items: 1.3591% on VDD, 1.5064%
                                on VSS, with the bump lattice at a 20 um phase (19 minutes)
=============================== ================================================================================

``drop_phase`` wrote ``build/ogd/ogd_phase20.toml``, the 1.30 ns configuration with the feed points of the 20 um
phase in place of the committed ones, and the sign-off command read it with ``--only ir``. The copy check of that
recipe was seen to fail once, on a configuration without the bump include: it stopped with "the copy of
signoff/zz_nobumps.toml does not include the feed points of the 20 um phase" before the sign-off command ran.

Views with a share of the threads
=================================

With ``NUM_THREADS=8``, ``make views`` of ``0bcdf1a`` runs four sessions of two threads. The views of the 1.30 ns
revision built that way and built with four sessions of eight threads (``VIEW_THREADS=8``, the recipe before
``0bcdf1a``) are equal byte for byte: the LEF abstract, both Liberty models, the four standalone SDC files, the
eight slack files and the Liberty port list. The views of the two ECO revisions were not built, and none was
compared with r14's, whose files are gone.

The 1.30 ns sign-off run on the rebuilt layout
==============================================

It took 30 minutes and gave::

    SIGNOFF PASS ogd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Record passed 17 of 17, so every recorded figure is within its tolerance of r14's, though several differ:

=============================== ======================= =======================
figure                          r14                     r15
=============================== ======================= =======================
setup at SS                     +39.398 ps              +44.914 ps
hold at FF, TT, SS              +5.242, +14.4, +22.9 ps +6.338, +14.7, +29.0 ps
drop VDD, VSS                   1.2349%, 1.5547%        1.2349%, 1.5547%
power at TT                     89.7555 mW              89.7565 mW
wire length                     483,095 um              483,094.9 um
clock skew, port skew           46.9, 14.5 ps           49.4, 14.0 ps
cell area, timed endpoints      11,868 um2, 58,269      11,868 um2, 58,269
=============================== ======================= =======================

The worst setup path runs from ``lane[1].u_lane.u_ctrl.decode_pending`` into
``lane[1].u_lane.u_decoder.candidate_ranges[48]``; in r14 it ended in ``candidate_ranges[41]``. The worst hold path
at FF runs from ``lane[1].u_lane.u_decoder.context_state[1521]`` into the scan input of
``lane[0].u_lane.u_map.gather_word[7]``. The r14 figures are release 1.1.1's, and the README keeps them.

CI
==

``bash .ci/run`` with an empty HOME (``env -i``) in a fresh clone of ``0bcdf1a`` passed in 1,789 s (29 min 49 s),
beside the repeat of detailed routing. It ran the sign-off command's lock, design, bench, coverage and mutant
checks (all passed, lock not applicable outside the project's home), ``signoff validate`` on both ECO
configurations, the bin order proof (both tasks PASS), the four-state reset check (FOURSTATE PASS), the flow
through placement, the early sign-off run, the floorplan check (51.9% placed), the bump check and the 24 tests of
the own checks. Its ``8_placed.odb`` and ``8_placed.def`` equal r15's byte for byte, and the placed picture that it
drew equals ``runs/ogd_layout.png`` byte for byte.

After the run, ``858e8be`` moved the three revisions' floorplan and scan chain checks into one macro and the views'
OpenROAD command line onto the Makefile's; every expanded recipe and command line is unchanged, as ``make -n``
showed before and after.

r16 finished this build as the release run of release 1.1.2.
