=======================================
r10: supply grid and hold margin trials
=======================================

The 1.25 ns ECO of r09 missed the static drop on VDD by 0.06 mV, and the VDD drop of r08 passed by 0.4 mV only
because the bump lattice was placed at a 25 um phase. Hold at FF was +2.4 ps in r08 and +3.9 ps in r09. We tried
grid and hold changes on copies of the r08 and r09 databases before the rebuild (r11), so that the rebuild
carries only changes that were measured.

Grid
====

Each trial took the ECO's final database of r09, removed its supply grid (``pdngen -ripup``), built the grid of
``flow/power_grid.tcl`` again with the settings below, and ran ``signoff run --only ir`` on a copy of
``signoff/ogd_eco.toml`` (power from the workload at 1.25 ns, 91.8 mW), each with its own ``--out``. Signal
wires over the new straps were left as they were, so these runs judge the drop alone. The 20 um row moves the
bump lattice to a 20 um phase (written by ``scripts/bump_sources.py --first 20`` into the build folder, not
committed), to show that the drop does not rest on the committed phase.

=========== ============= ============= ============= ================ ===============
trial       core M5 pitch SRAM M5 pitch M8/M9 width   drop VDD, VSS    at 20 um phase
=========== ============= ============= ============= ================ ===============
r09         10.8 um       2.7 um        1.6 um        2.008%, 1.82%    .
M5          5.4 um        2.7 um        1.6 um        1.48%, 1.81%     1.65%, 1.68%
A           5.4 um        2.7 um        1.9 um        1.34%, 1.58%     .
B           5.4 um        1.35 um       1.9 um        1.15%, 1.39%     .
C (taken)   5.4 um        1.35 um       1.7 um        1.25%, 1.58%     1.38%, 1.53%
=========== ============= ============= ============= ================ ===============

The finer core M5 pitch mended the VDD miss at the SRAM clock buffer in the north arm's channel, but left VSS
where it was, since its worst pin is not in a channel. With M5 at 5.4 um, the worst pins on both rails are the
SRAMs' own supply pins at the far ends of the SRAM rows (lane 3's ``u_fifo_b`` at x = 209 um next to the east
edge, lane 0's ``u_fifo_a`` at x = 12 um next to the west edge), which sit up to 22 um from the nearest bump of
their rail. Two things carry that current: the SRAM's M5 straps into its M4 pins, and the M8/M9 mesh that spreads
it from the bumps. Both trials A and B showed it, so both were taken. The mesh cannot be 1.9 um wide, because the
layout rules ask 1 um between long M8 or M9 wires (M8.S.8, M9.S.8) and the 5.4 um pitch then leaves room for
1.7 um. C is the grid of the rebuild.

Worst pins of trial C, from the run's ``ir/NET.voltage.csv``::

    VDD 8.78 mV  lane[3].u_lane.u_child_gen.u_fifo_b.u_ram  (209.24, 23.33)
    VSS 11.06 mV lane[3].u_lane.u_child_gen.u_fifo_b.u_ram  (209.24, 22.94)

The SRAM straps at 1.35 um take about a quarter of M5 over the macros, where the SRAM signals leave on M5 to M7.
Routing over the macros is judged in the rebuild.

Hold margin
===========

On the global route database of r08, with the repair hold uncertainty of the flow and the scan enable released,
``repair_timing -hold`` was run again at a larger margin to count what each would add:

========== ======================= =============== ============================
margin     endpoints under margin  buffers added   design area (macros incl.)
========== ======================= =============== ============================
5 ps (r08) .                       .               20,300 um2
9 ps       1,011                   958             20,370 um2
12 ps      2,471                   not finished    .
========== ======================= =============== ============================

The routed utilization of r08 is 53.6% of the L core (``scripts/check_floorplan.py`` on its final DEF, fill
left out), 150 um2 below 54%. At 12 ps about 2,400 buffers would take most of that, so the flow repairs hold at
10 ps. Hold lost up to 3 ps from global routing to sign-off in r08, which leaves about 7 ps at sign-off. The ECO
repairs on the flow's extraction, which was within 1 ps of sign-off in r09, so its margin is 8 ps. The 12 ps
trial was stopped once the endpoint count was known.
