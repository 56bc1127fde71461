==========================
Diopside-OGD release notes
==========================

Release 1.0.1
=============

Release 1.0.1 changes tests, CI and documents only. The RTL, constraints, flow and ECO scripts are those of release
1.0, so the layout of both revisions did not change. Both release runs took the r11 databases, and make rebuilt no
stage, because no stage's inputs changed.

What changed
------------

- The specification gains a verification section with the test plan, the rule that each bench run checks, and
  the reasons that the two surviving mutants can't be caught.
- ``make prove_bin_order`` proves that the bins of every node fire in the order 0 to 7 and that ``prior`` is 0 at
  every bin 0, and CI runs it.
- The bench, its runs and the test cases are unchanged. The mutant draw and its verdicts are those of 1.0.

Release runs
------------

``make signoff SIGNOFF_FLAGS=--release SIGNOFF_OUT=build/signoff/release_1_0_1`` ran in a clean clone of the
release commit, tagged ``v1.0.1``, whose build folder held the r11 databases. It rebuilt no stage, reran both
sign-off runs, each into its own folder, and every own check, and exited with status 0::

    SIGNOFF PASS ogd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ogd_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every figure but the simulation's run time equals that of release 1.0 (setup +39.398 ps and hold
+5.242 ps at 1.30 ns, setup +25.631 ps and hold +8.003 ps at 1.25 ns), so ``runs/signoff.csv`` is not renewed.

Mutants that survive
--------------------

Both survivors of 1.0 remain, 18 of 20 control mutants are caught against a bar of 14, and neither can be
caught by a correct test.

- Mutant 95 changes only context 29 of lane 0, the context of bin 0 with ``prior`` set, 3 occupied facing
  neighbors and 2 agreeing axes. Bin 0 is the first bin of a node, so ``prior`` is always 0 there, and the 16
  contexts of bin 0 with ``prior`` set are never selected or updated. The sign-off command's own proof of this
  mutant ends undecided, and ``make prove_bin_order`` proves the property that it rests on.
- Mutant 98 resets the point merge's ``last_lane`` to 1 instead of 0, which changes only the order in which
  waiting lanes are served after a reset. The specification lets beats of different subtrees interleave in any order
  and states no bound on how long a lane waits, so a test that caught it would reject a correct design.

New weak point
--------------

The netlist keeps 10 contexts a lane that are never selected, those of bin 0 with ``prior`` set, which is 280
flops with their load enables. The RTL is frozen, so they stay. Every other weak point of release 1.0 stands, with
the survivors' entry replaced by the reasons above.

Release 1.0
===========

Release 1.0 hands the octree geometry decoder ``ogd`` to chip integration as one flat hard block in two revisions
of one floorplan: the 1.30 ns database, and the 1.25 ns database that a timing ECO makes from it. Both come from
one ``make signoff`` run (r11) in a clean clone of commit ``14d9ea7``. Later commits up to the release commit,
tagged ``v1.0``, add the view scripts and change documents, run records and the steps of ``make signoff`` (their
order, and a scan shift through the ECO's netlist), and no input of a flow or ECO stage.

What ships
----------

The chip team receives the repository at the release commit and builds both revisions with ``make signoff``. The
views are built by make and not committed.

============================ ==================================================================================
item                         where
============================ ==================================================================================
RTL, testbench, model        ``rtl/``, ``tb/``, ``model/``, ``tests/cases/``
constraints                  ``constraints/func.sdc`` and ``constraints/shift.sdc``
1.30 ns database and views   ``build/ogd/final.odb``, views in ``build/ogd/views/``
1.25 ns ECO and its views    scripts in ``eco/``, database ``build/ogd/eco/final.odb``, views in
                             ``build/ogd/eco/views/``
sign-off configurations      ``signoff/ogd.toml`` and ``signoff/ogd_eco.toml`` with their locked limits
integration notes            the integration notes page
============================ ==================================================================================

Each views folder holds the GDS, the LEF abstract, Liberty models at SS and FF, the netlist, the SPEF of the
kit's one extraction corner, and standalone constraints of each mode and corner. The integration notes say which
database serves which speed bin, and what the chip must provide.

Figures
-------

================================ ====================== ======================
figure                           1.30 ns                1.25 ns
================================ ====================== ======================
sign-off verdict                 SIGNOFF PASS           SIGNOFF PASS
release run                      SIGNOFF PASS           SIGNOFF PASS
setup slack at SS                +39.4 ps               +25.6 ps
hold slack at FF                 +5.2 ps                +8.0 ps
static drop VDD, VSS             1.23%, 1.55%           1.25%, 1.58%
drop with bumps at 20 um phase   not run                1.38%, 1.53%
power at TT, workload            89.8 mW                91.8 mW
cells touched by the ECO         .                      94 (0.11%)
SLVT share                       0.09%                  0.15%
utilization of the L core        53.9%                  53.9%
================================ ====================== ======================

Every figure is from r11, whose run record gives the tool's lines, and those that rest on the SRAM's typical-only
timing view are estimates. The ECO touched 44 cells by adding hold buffers, 48 by threshold swaps and 2 by
resizing, and no clock buffer. The throughput on the workload is 484 nodes per 1,000 cycles against 450.

Known weak points
-----------------

- Hold at FF is +5.2 ps at 1.30 ns, just over the 5 ps kept for the chip's flat timing. The flow's own extraction
  read +4.9 ps on ``scan_in[11]``, whose scan flops get no extra repair uncertainty, unlike the functional port
  registers.
- The routed utilization is 53.9% against 54%, so more hold or repair buffers have about 40 um2 of room.
- The drop analysis rests on the bump lattice in ``signoff/ogd_bumps.toml`` (1.58% at 1.25 ns, and 1.53% with the
  lattice at a 20 um phase) and on the SRAM power that its Liberty states. Other feed points need a new analysis.
- The LEF abstract's size is the bounding box, since the kit's technology LEF has no overlap layer. Only its
  obstructions follow the L.
- Every slack through an SRAM rests on its typical-only timing view and is an estimate.
- Cells are 70,088 logic cells against the plan's 50,000, with four lanes kept for the throughput goal.
- Two control mutants survive (the context clear of the bin decoder's writeback, and the reset value of the point
  merge's ``last_lane``). The bar of 14 of 20 is met with 18, but neither has a test that kills it yet.
- The lane control's 24-cycle assertion can fire from a random state before the first reset in RTL simulation.
  Gate-level runs do not carry it.
- The Liberty models cover the functional mode only. Shift is timed by the standalone SDC of the shift mode.
- ``eco/repair.tcl`` and ``flow/global_route.tcl`` still repeat three report lines, left as they are because both
  scripts key the signed-off build.

Open items
----------

No item of either configuration is open, and ``signoff/pending`` is empty. The release runs (``signoff run
--release`` on both configurations, each with its own output folder) gave::

    SIGNOFF PASS ogd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ogd_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The ``make signoff`` run that built the databases exited with status 1, because its ECO routing was killed for
memory beside the 1.30 ns sign-off run and was routed again alone. The make run of the release checks, on the same
databases, exited with status 0.
