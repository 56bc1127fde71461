=================
Integration notes
=================

Diopside-OGD is delivered as one flat hard block, ``ogd``, for the point cloud decoder chip. The chip carries two
copies, and each decodes alternate geometry slices. This page lists what the chip must provide around the block
and what it can rely on.

Revisions
=========

The block comes in three revisions from one floorplan and one netlist function. The 1.25 ns and the 1.20 ns
revisions are each the 1.30 ns database with a timing ECO applied, by the scripts in ``eco/`` (``eco/repair.tcl``
for 1.25 ns, ``eco/repair_833.tcl`` for 1.20 ns), so their pins, outline, grid and clock tree are those of the
1.30 ns one. Each ECO starts from the 1.30 ns database, so the two faster revisions do not build on each other.

=========== ================================ ============ ================================ ==============
revision    database                         ``clk``      speed bin                        power at TT
=========== ================================ ============ ================================ ==============
1.30 ns     ``build/ogd/final.odb``          770 MHz      every part                       89.6 mW
1.25 ns     ``build/ogd/eco/final.odb``      800 MHz      parts that meet 800 MHz          91.6 mW
1.20 ns     ``build/ogd/eco_833/final.odb``  833 MHz      parts that meet 833 MHz          93.9 mW
=========== ================================ ============ ================================ ==============

Power is that of the testbench's workload run on the netlist at the typical corner, with the clock at the
revision's period and the SRAMs taking about two thirds of it. All three revisions are signed off, and the release
notes give their figures.

For chip integration the three revisions share the LEF abstract (the three files are equal byte for byte), the pins
and their places, the GDS outline, the supply mesh and the bump feed points: a chip floorplan made with one takes
any other. They differ in their cells (the 1.25 ns ECO touched 190 cells, the 1.20 ns ECO 238), so each revision
has its own Liberty models at SS and FF, standalone SDC, netlist, SPEF and GDS, which must be taken together from one
views folder. Take the slowest revision whose period is no longer than the chip's ``clk`` period: the 1.30 ns
revision for a clock up to 770 MHz, the 1.25 ns one up to 800 MHz and the 1.20 ns one up to 833 MHz. Each is signed
off at its own period, where a slower clock only adds setup slack, and none is signed off above 833 MHz.

Clocks and resets
=================

``clk`` is the core clock: 770 MHz (1.30 ns) in the first revision, 800 MHz (1.25 ns) and 833 MHz (1.20 ns) in
the ECO revisions. ``clk`` must run at 100 MHz or faster. ``reg_clk`` runs at 100 MHz and is asynchronous to
``clk``. In scan shift both run at 100 MHz.

Hold at the fast corner is +5.7 ps in the 1.30 ns revision and +7.5 ps in the 1.25 ns and 1.20 ns ones, which
leaves room for the few ps by which flat timing of the chip reads hold inside a block worse than the block alone.
Setup at the slow corner is +43.9 ps, +28.4 ps and +1.0 ps at each revision's own period, so the 1.20 ns revision
leaves the least room for a chip whose own timing reads the block's paths slower than the block alone.

``rst_n`` and ``reg_rst_n`` may be asserted at any time, asynchronously, and must be held low for at least three
cycles of their own clock. They are released inside the block through its reset synchronizers, so the chip needs
no release sequencing. A reset of one domain alone is allowed and is described in the interface page.

Streams
=======

Both streams are AXI4-Stream with 128-bit data. The bitstream source must present a slice as the specification
defines it, with ``tlast`` on its last beat. After a core reset the source may restart with any slice header.
Beats of a slice cut by the reset are discarded up to its ``tlast``. A beat of the cut slice with the marker in
[31:0] is taken as a slice header.

The attribute decoder must accept beats of several subtrees interleaved. It tells the subtrees of a slice apart
by ``m_axis_tuser[7:0]`` and finds the start of each slice by ``m_axis_tuser[8]``. A null beat (``tkeep`` zero)
with ``tlast`` closes a failed or empty slice.

Content with more than 4 children per last-level node on average is limited by the point port, because four
lanes then produce more than two points a cycle. Such slices decode correctly at a lower node rate.

Test
====

Scan uses 16 chains on ``scan_in[15:0]`` and ``scan_out[15:0]``. In shift, ``scan_en`` and ``test_mode`` are high
and both clocks run at 10 ns. ``test_mode`` bypasses the reset synchronizers and forces every lane clock gate
open. In functional mode both must be tied low.

Outline and keep-outs
=====================

The block is an L in a 218.7 x 218.7 um box with a 95 x 95 um notch at the northeast, which the attribute decoder's
SRAM block fills. Signals of the block use M1 to M7 inside the L, and its supply mesh covers M8 and M9 over the
whole L, so the chip routes no signal over the block. The notch is free on every layer. No cell of the block lies
within 1.08 um of its edge.

Pins
====

Every signal pin sits on an edge of the L as placed in the LEF, on M4 along the vertical edges and on M5 along the
horizontal ones.

============================ ======= ====== ============================================================
edge                         pins    layer  interfaces
============================ ======= ====== ============================================================
west                         131     M4     bitstream ``s_axis_*``
south                        113     M5     register port ``reg_*``, clocks, resets, scan and test pins
notch, edge facing north     73      M5     points ``m_axis_*``
notch, edge facing east      83      M4     points ``m_axis_*``
============================ ======= ====== ============================================================

Supply
======

``VDD`` and ``VSS`` are the straps of an M8 and M9 mesh, 1.7 um wide at a 5.4 um pitch, that covers the L. The
static drop limit of 2% is judged with bumps feeding that mesh: a VDD and a VSS lattice at a 40 um pitch, the
first VDD bump at (25, 25) um and the VSS lattice offset by 20 um from it, with 16 um pads, at the centres listed
in ``signoff/ogd_bumps.toml``. With those feed points the drop at 1.25 ns is 1.25% on VDD and 1.58% on VSS, and with
the lattice moved to a 20 um phase it is 1.38% and 1.53%. At 1.20 ns it is 1.28% and 1.61%, and 1.40% and 1.56%
at the 20 um phase. At 1.30 ns it is 1.24% and 1.55%, and 1.36% and 1.51% at the 20 um phase. Fewer bumps, or
bumps elsewhere, need a new drop analysis.

Hand-off views
==============

``make views`` (also run by ``make signoff``) writes the views of each revision beside its final database, in
``build/ogd/views`` for 1.30 ns, ``build/ogd/eco/views`` for 1.25 ns and ``build/ogd/eco_833/views`` for 1.20 ns, and
checks them against the layout before it passes. The standalone SDC of the functional mode carries the revision's
own ``clk`` period and port budgets.

========================== ================================================================================
file                       contents
========================== ================================================================================
``ogd.gds``                layout, with the SRAMs as empty cells
``ogd.lef``                abstract: signal pins on M4 and M5 as placed, supply pins on the M8 and M9 mesh,
                           obstructions on M1 to M7
``ogd.v``                  netlist without fill and taps
``ogd.spef``               parasitics from the kit's typical extraction rules, the only corner they give
``ogd_func_slow.lib``      timing model of the functional mode at SS, 0.63 V, 100 C
``ogd_func_fast.lib``      timing model of the functional mode at FF
``ogd_MODE_CORNER.sdc``    constraints of ``func`` and ``shift`` at each corner, standing alone
========================== ================================================================================

The LEF gives the bounding box as its size, because the kit's technology has no overlap layer that could
carry the L. Its obstructions follow the L, so the notch is free for the attribute decoder and its routing,
and the chip's placement must allow the overlap of the two boxes there.

The timing models are written without driving cells at the ports, and without the on-chip variation derates,
which the chip applies itself. Their ``VDD`` and ``VSS`` are supply pins.

The port budgets of the specification count from the mean clock arrival at the block's registers. In the
standalone constraints each budget is a plain number counted from the ``clk`` or ``reg_clk`` port, with the
clock arrival of the register nearest the mean at that corner added, so there is one file for each corner.
For example, the 585 ps input budget of the bitstream at 1.30 ns is 891.7 ps at the slow corner. The bound
from ``rst_n`` to ``s_axis_tready`` shrinks by the same arrival as the output delay of that port, so the path
keeps the slack that sign-off saw.

Known limitations
=================

Timing
------

- Setup at 1.20 ns is +9.3 ps at SS. The 1.20 ns ECO repaired to its 10 ps margin (+10.4 ps at global route),
  and detailed routing took 1.1 ps of it. The worst path is the bin decode loop of lane 1, from
  ``u_ctrl.offer_bin[0]`` into ``u_decoder.candidate_ranges[10]``.
- Hold at FF is +6.5 ps at 1.30 ns, 1.5 ps over the 5 ps kept for the chip's flat timing. The worst hold path
  runs from ``lane[0].u_lane.u_decoder.context_state[590]`` into ``context_state[198]`` of the same decoder, in
  both modes.
- Every slack through an SRAM rests on its typical-only timing view and is an estimate.
- No grade faster than 1.20 ns was tried. ``make eco_room`` counts every cell on a failing path: 4.97% of the cells
  at 1.175 ns, over the 4% touch limit. At 1.20 ns it counted 2,231 cells where r13's repair touched 197, so the
  count alone does not rule a faster grade out.

Power and layout
----------------

- The drop analysis rests on the bump lattice in ``signoff/ogd_bumps.toml`` (1.61% on VSS at 1.20 ns, and 1.56%
  with the lattice at a 20 um phase) and on the SRAM power that its Liberty states. Other feed points need a new
  analysis.
- The LEF abstract's size is the bounding box, since the kit's technology LEF has no overlap layer. Only its
  obstructions follow the L.
- The logic regions of the floorplan are not fenced, and global placement leaves about 2,600 um2 at the southwest
  of the corner square without cells, as the floorplan page describes. It costs no routing, timing or drop in
  this layout.
- The databases of a release rebuild byte for byte only on a build machine like the one that made them: with
  every committed input equal, release 1.1.2's machine routed the 1.30 ns layout differently from release
  1.1.1's (runs/r15). Which part of the machines differs is not known. ``runs/r20_sha256.txt`` lists the hashes
  of this release's databases, views, tools and kit files, against which a rebuild can be compared.

Netlist and verification
------------------------

- The netlist has 70,607 logic cells against the plan's 50,000, with four lanes kept for the throughput goal. The
  trial netlist's rule of the cell count nearest 50,000 would pick three lanes (63,621 cells against 82,264 for
  four), but three lanes decode at most 375 nodes per 1,000 cycles, below the throughput goal of 450 (runs/r01).
- Two control mutants survive, and no stream can catch them (the verification section of the specification,
  runs/r12). Mutant 95 changes only context 29 of lane 0, a context of bin 0 with ``prior`` set, which the context
  rules never select. ``make prove_bin_order`` proves that ``prior`` is 0 at every bin 0, but the sign-off
  command's own proof of the mutant stays undecided. Mutant 98 changes only the order in which waiting lanes are
  served after a reset, an order that the specification leaves free.
- The netlist keeps 10 contexts a lane (280 flops in all, with their load enables) that are never selected, those
  of bin 0 with ``prior`` set. Releases 1.2 and 1.3 changed the RTL only at the input port and in the
  dispatcher's header step, so they stay.
- The lane control's 24-cycle assertion can fire from a random state before the first reset in RTL simulation.
  Gate-level runs do not carry it.
- The Liberty models cover the functional mode only. Shift is timed by the standalone SDC of the shift mode.
- The model writer's order of timing groups is not fixed from run to run. In r14 the fast model of the 1.25 ns
  revision listed the two hold groups of ``reg_rst_n`` (against ``clk`` and ``reg_clk``) in the other order than
  in r11, and in r16 the slow model of the 1.30 ns revision listed its two setup groups in the other order than
  r15's build of the same database, each with the same values, so a rebuilt model can differ from the released
  one in its text alone.
- ``eco/round.tcl`` repeats three report lines of ``flow/global_route.tcl``. The global route script keys the
  signed-off 1.30 ns build, so they stay.
- ``eco/repair.tcl`` and ``eco/repair_833.tcl`` repeat their first 18 lines (sourced scripts, folders, the
  start listing). Each script keys its revision's signed-off repair stage, so they stay.
- ``beat_taken`` in ``rtl/ogd.sv`` repeats the bitstream input register's own ``accept``. The RTL of this
  release is signed off with it, so it stays until the RTL changes again.
- The 1.20 ns ECO removes the wires of the nets listed in ``eco/reroute_833.txt`` before detailed routing, so that
  the router plans their pins: in r20 it stopped (DRT-1231) on a pin of such a net, which the ECO had not touched
  but an optimization pass ripped up. The list names a net of this layout; a new layout may need other names.
- ``flow/fanout_tree.tcl`` names each net of the scan enable tree after its buffer, which a Verilog netlist does
  not allow. The finish stage renames those nets (``rename_nets_apart`` in ``flow/final.tcl``), so the final
  views are legal, but the databases from detailed placement to detailed routing keep the shared names. Naming
  them apart in the tree script changes the detailed placement stage, so it waits for the next build from there.
- The three-lane configuration has no committed cases and was run only in part: with cases from the model set to
  three lanes, a three-lane build of release 1.3's RTL passed the ``registers``, ``core_reset``, ``workload``,
  ``reg_reset``, ``stalls``, ``small``, ``mixed``, ``subtrees``, ``full_level``, ``deep`` and ``dense`` runs
  (runs/r18). The model writes no three-lane ``errors`` or ``unequal`` case, and the testbench's ``core_reset``
  run sends four-lane empty slices, which a three-lane build takes as header errors.

Building
========

RTL freeze is at commit ``85e77af``, the last commit that changed the RTL. The outline (a 218.7 um box
with a 95 um notch, derived in the floorplan page) is a locked goal.

================ ================================================================================================
folder           contents
================ ================================================================================================
``rtl/``         SystemVerilog of the block, one module per file, top ``ogd``
``tb/``          the self-checking testbench ``ogd_tb``, the four-state reset bench and the bin order proof
``model/``       the Python reference model, the encoder and the case generator
``tests/``       test streams and expected points in ``tests/cases/``, generated by ``model/make_cases.py``, and the
                 unit tests of the own checks
``constraints/`` SDC of the modes ``func`` and ``shift``
``flow/``        Yosys and OpenROAD scripts, one per stage, and the flow settings
``eco/``         the timing ECOs at 1.25 ns and 1.20 ns
``scripts/``     the project's own checks
``signoff/``     sign-off configurations, the locked limits and the pending list
``doc/``         specification, interface, floorplan and budgets, integration notes, design review, release notes
``runs/``        the table of runs and a record of each run that decided something
================ ================================================================================================

From an empty build folder on eight threads, the steps of ``make signoff`` took 4 h 39 min on the build machine of
release 1.2, 1 h 17 min of it to the final 1.30 ns database (run r17, where some steps ran side by side). The build
machine of release 1.1.2 took about eight hours.
``SIGNOFF_FLAGS=--record`` renews ``runs/signoff.csv``, and ``OGD_SIGNOFF_FLAGS``, ``ECO_SIGNOFF_FLAGS`` and ``ECO833_SIGNOFF_FLAGS`` set each
revision's flags (``--release`` for a release). ``SIGNOFF_OUT`` picks the folder of the sign-off reports.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - command
     - does
   * - ``make synth``, ``make place``
     - synthesis, and the flow through detailed placement, into ``build/ogd/``
   * - ``make signoff``
     - the four-state reset check, the whole flow to GDS, the sign-off command and own checks at 1.30 ns, then both
       ECOs, their sign-off and the same own checks, and the views
   * - ``make views``
     - hand-off views of the three revisions (LEF, Liberty at SS and FF, standalone SDC, links to GDS, netlist
       and SPEF) and their check, in up to four sessions side by side that share ``NUM_THREADS``
   * - ``make ci``
     - what ``bash .ci/run`` runs once the tools are installed
   * - ``make check_routed``
     - the floorplan check and the utilization on the routed layout
   * - ``make drop_phase``
     - the sign-off command's drop check of the 1.30 ns layout with the bump lattice at a 20 um phase
   * - ``make scan_shift``, ``make check_chains``
     - scan shift through every chain of the final netlist, and the chains of the final layout against the scan
       targets
   * - ``make prove_bin_order``
     - proof that the bins of every node fire in order, with ``prior`` clear at bin 0
   * - ``make fourstate``
     - four-state reset check of the RTL in Icarus (``scripts/fourstate_sim.py``, 2 s)
   * - ``make image``, ``make routed_image``
     - pictures of the placed and routed layout in ``runs/``
   * - ``make eco``, ``make eco_signoff``, ``make eco_scan_shift``
     - the 1.25 ns ECO into ``build/ogd/eco/``, its own limits check, its sign-off with
       ``signoff/ogd_eco.toml``, and scan shift through its netlist
   * - ``make eco_routed``, ``make eco_chains``
     - the floorplan check and utilization, and the scan chain check, of the 1.25 ns layout
   * - ``make eco_drop_phase``
     - the sign-off command's drop check of the 1.25 ns layout with the bump lattice at a 20 um phase
   * - ``make eco_833``, ``make eco_833_signoff``
     - the 1.20 ns ECO into ``build/ogd/eco_833/``, its own limits check, and its sign-off with
       ``signoff/ogd_eco_833.toml``
   * - ``make eco_833_scan_shift``, ``make eco_833_routed``, ``make eco_833_chains``
     - scan shift through the 1.20 ns netlist, the floorplan check and utilization, and the scan chain check of
       its layout
   * - ``make eco_833_drop_phase``
     - the sign-off command's drop check of the 1.20 ns layout with the bump lattice at a 20 um phase
   * - ``make eco_833_paths``, ``make eco_833_image``
     - paths below the repair margin at 1.20 ns on the frozen database, grouped by registers with clock
       arrivals, and a picture of the 1.20 ns layout
   * - ``make eco_room``
     - SLVT share of the final database, and the slack and cells on failing paths at 1.25 ns (``ECO_PERIOD_PS``
       sets another period)
   * - ``make bumps``, ``make check_bumps``
     - write, or check, the bump feed points of the drop analysis from the placed design
   * - ``python3 model/make_cases.py``
     - regenerates ``tests/cases/``
   * - ``python3 model/test_model.py``
     - tests of the model
   * - ``python3 scripts/ir_map.py``
     - drop map (PNG and text) from a sign-off run's pin voltages
