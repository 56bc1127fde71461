=============================
Floorplan, clocks and budgets
=============================

This part of the plan places the block, builds its clocks and power, and derives the sizes and margins that the
flow works to. Figures marked as estimates rest on the SRAM's typical-only timing view.

Outline
=======

The die is an L inside a square box, with a 95 x 95 um notch at the northeast corner. The attribute decoder's
SRAM block sits in the notch. The core lies 1.08 um inside the die on every edge.

The first cut was a 210 um box, sized for the plan's 10,000 um2 of cells after the clock tree and repair and the
twelve SRAMs' 12 x 16.72 x 42.0 = 8,427 um2 at 54% utilization. The outline was then fixed at RTL freeze from the
first routed database. That database holds 11,848 um2 of cells, 95 um2 of taps and 8,427 um2 of SRAM, 20,370 um2
in all, so a core of 20,370 / 0.54 = 37,722 um2 is needed. For a box of side ``B`` the L core holds
(B - 2.16)^2 - 95^2 um2, which gives B = 218.4 um. The box is rounded up to 218.7 um, a whole number of rows
(810 x 0.27 um) and of sites (4,050 x 0.054 um). Its L core holds 37,865 um2, so the routed area of that database
fills 53.8% of it.

The L divides into a 123.7 x 123.7 um corner square at the southwest, a north arm above it and an east arm to its
right, each 123.7 um wide and 95 um deep.

Macros
======

Each lane owns three ``fakeram_256x64`` macros (16.72 x 42.0 um, all pins on the west edge on M4). They stand in
a row at the far end of the lane's arm against the die edge, unrotated. Orientations R0 and MY alternate, so two
pin edges face one 3 um channel, and a lane's row is 3 x 16.72 + 2 x 3 = 56.2 um wide. The two lanes of the north
arm need 112.3 um of its 123.7 um.

======= ====================================== ================================
lane    arm                                    macro row
======= ====================================== ================================
0       north arm, west half                   against the north edge
1       north arm, east half, next to notch    against the north edge
2       east arm, north half, next to notch    against the east edge
3       east arm, south half                   against the east edge
======= ====================================== ================================

The SRAM signals leave over the macros on M5 to M7.

Logic regions
=============

We planned each lane's logic to fill its arm toward the corner square and about 1,400 um2 of the square beside its
arm, with the bin decoder nearest the corner, the dispatcher against the square's west edge beside the bitstream
pins, and the register file, bridge and reset synchronizers against its south edge. No region, fence or guide
holds the logic to that plan. Global placement (``flow/global_place.tcl``, timing and routability driven, at a
density of 0.62 with one site of padding on each side of a cell) finds each unit's place from the SRAM rows and
the pins alone.

The placed layout of r14 differs from the plan in two ways. Lanes 0 and 3 have their bin decoders along the
square's west and south edges as planned, but lanes 1 and 2 keep theirs out in their arms, centred near (57, 145)
and (145, 53) um. The southwest of the corner square holds no logic: 2,799 um2 within a 64.8 x 67.5 um box at
the core's corner carries only 10 um2 of cells, mostly the input buffers of the bitstream and register pins. The
bitstream skid buffer and the dispatcher border it on the north, lane 3's input and bin decoder on the east, and
the register file and bridge on the south.

The corner is left free because the target density leaves room to spare. The padded cells take 14,209 um2 of the
27,739 um2 of free rows, so at the target of 0.636 (after timing-driven repair) about 5,400 um2 of rows must stay
empty somewhere. Wirelength puts that room at the point furthest from all twelve SRAMs and from the point pins in
the notch, since only the two-pin nets of about 55 bitstream pins and 30 register pins pull toward it. Global
placement already leaves the same area empty.

It costs nothing that we could measure. Global routing has no overflow on any layer (36% of M2 and 34% of M3 in
use over the whole block). The paths from and to the units that border the corner, and those of the bitstream and
register ports, keep at least 151 ps of setup slack at 1.30 ns, while the worst paths lie inside the lanes' bin
decode loops. The corner has the smallest drop of the block, 0.28% on VDD and 0.37% on VSS, against 1.23% and
1.55% at the SRAM supply pins. Each bin decoder fills 0.45 to 0.49 of the free rows around it, and the densest
2.7 um bin of the core holds 0.67 (in lane 2's bin decoder), so no lane is crowded. A next layout that must hold
more logic should guide the lanes' decoders into the corner before it raises the density. The placement figures
come from ``runs/r14_empty_corner.tcl`` on the placed database, and the run record gives the rest. On the placed
layout of release 1.3 (r20) the same script finds 2,573 um2 empty within a 64.8 x 54.0 um box at the core's
corner, with 9.1 um2 of cells; the other figures of this section are r14's and were not measured again.

Every interface between a lane and the dispatcher or the merge is registered at both ends. A crossing of up to
200 um then carries only wire and repeaters, about 250 ps at the slow corner.

Pins
====

================================== ======================================================
interface                          edge
================================== ======================================================
bitstream ``s_axis_*``             west edge
points ``m_axis_*``                both inner edges of the notch, near its inner corner
register port ``reg_*``            south edge
``clk``, ``rst_n``, ``reg_clk``,   south edge, ``clk`` at its middle
``reg_rst_n``, scan and test pins
================================== ======================================================

Clocks
======

``clk`` enters at the middle of the south edge. It is built as an inverter tree from a root near the centre of
the corner square, with one trunk to each lane's clock gate. The SRAM clock pins hang on the register tree, not on
a separate macro tree, so they are clocked with their flops. The port registers on the west edge, the notch and
the south edge must arrive within the port skew limit of their mean.

Each lane's decode logic runs on the output of its ``ogd_clock_gate``. The gate is forced open by ``scan_en`` or
``test_mode``. ``reg_clk`` clocks only the port side of the register bridge.

Power
=====

Standard-cell rails on M1 and M2 are strapped through M5 and M6 to a mesh on M8 and M9, which carries the power
from the bumps. The SRAM supply pins on M4 are reached by M5 straps over each macro. Signals route on M1 to M7.

The static drop limit is 2% of the supply on each rail. The plan's power is about 30 mW of logic at the typical
corner and 36 mW of SRAM (3 mW for each macro).

The grid, layer by layer (``flow/power_grid.tcl``, pitches in ``flow/config.mk``):

========= ============= ========================================================================================
layer     direction     straps
========= ============= ========================================================================================
M1, M2    horizontal    rails of 18 nm on every row
M5        vertical      0.12 um, a VDD and a VSS strap every 5.4 um; over each SRAM, 0.12 um every 1.35 um
                        meeting its M4 supply pins
M6        horizontal    0.288 um, every 10.8 um, over the SRAMs too
M7        vertical      0.544 um, every 10.8 um, under the layer's 0.64 um width limit
M8        horizontal    1.7 um, every 5.4 um, leaving the 1 um spacing of long wires
M9        vertical      1.7 um, every 5.4 um, as on M8; the block's supply pins
========= ============= ========================================================================================

Every layer joins the next one up, so the grid has no via stack that skips a layer: a stack from M5 to M8 would
leave M6 and M7 pads as wide as the M8 strap, over the 0.64 um limit of those layers. The V6 cuts between M6 and
M7 stand at an 80 nm pitch, since the layout rules want 45 nm between them and the via generator places them
closer by default. Over each SRAM, its M5 straps meet the M6, M7, M8 and M9 straps that cross the macro.

The M5 pitches and the mesh width come from drop runs on the r09 database (run r10). With M5 every 10.8 um, the
rails in the channels between the north arm's SRAMs ran 6 um to a strap pair, and VDD missed 2% at 1.25 ns. With
the core M5 every 5.4 um the worst pins became the SRAMs' own supply pins at the far ends of their rows, which the
denser SRAM straps and the wider mesh serve. The drop at 1.25 ns is now 1.25% on VDD and 1.58% on VSS (r11).

Bumps
-----

The chip feeds the block from bumps above its M9 mesh: a VDD lattice and a VSS lattice, each at a 40 um pitch,
the first VDD bump at (25, 25) um and the VSS lattice offset by 20 um in x and y, with 16 um pads that stay
inside the outline (21 VDD and 16 VSS bumps). The offset puts a bump row of each rail over the SRAM rows at the
north and east edges, which draw about two thirds of the power. Each pad joins the M9 straps of its net under it. ``scripts/bump_sources.py`` reads those straps from the
placed design and writes the feed points that the static drop analysis uses (``signoff/ogd_bumps.toml``); CI
checks that the committed file still matches the placed design.

Timing budgets
==============

================================ =====================================================================
path                             budget at SS, 1,300 ps cycle
================================ =====================================================================
bin loop                         1,300 ps less 40 ps uncertainty and 5% derate leaves about 1,195 ps. The
                                 loop holds about 750 ps of logic (quantizer select, subtraction, offset
                                 compare, candidate select, renormalization) plus the flop overhead.
map read                         SRAM clock-to-output 218 ps in the typical view, 240 ps with its 10%
                                 derate, then wire and a 64-to-1 select per neighbor into a register.
lane to centre                   up to 200 um of buffered wire between registers, about 250 ps.
bitstream input                  45% of the cycle outside, so 715 ps inside to the first register.
point output                     40% outside, so 780 ps inside from the last register.
register port                    50% of the 10 ns ``reg_clk`` each way.
================================ =====================================================================

The flow repairs with a 50 ps setup margin at 1.30 ns, so the signed-off database sits near 1.25 ns for the
timing ECO. SLVT cells are held to 28% at 1.30 ns, leaving the ECO 4 points under the 32% cap.

Throughput
==========

Each lane decodes one bin a cycle, so a node takes 8 cycles and four lanes give 0.5 node a cycle. A depth swap
costs a lane about 9 cycles beyond its 8 a node, and a subtree start about 8 after the last bin of the lane's
previous subtree, so a subtree of 1,600 nodes over 10 depths decodes 0.99 bins a cycle (run r17). With the slice
header and dealing beats and the slice drain, the sustained workload must still reach 450 nodes per 1,000 cycles.

At the last depth a lane gives k/8 points a cycle for k children per node, so four lanes give k/2 against the
port's two points a beat. The surface-like workload has about 3 children per last-level node and fills 75% of the
port. Content above 4 children per last-level node is limited by the point port.
