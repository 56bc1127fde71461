# Diopside-OGD

Diopside-OGD is the octree geometry decoder of a point cloud decoder chip. It takes compressed geometry slices on a
128-bit AXI4-Stream, splits each slice into subtrees, decodes them on four lanes with a context-adaptive binary
arithmetic decoder at one bin a cycle, and sends the decoded points, two per beat, on a second 128-bit
AXI4-Stream. It is one flat block in ASAP7 with twelve 256x64 SRAMs, an L-shaped outline, a core clock of 770 MHz
(1.30 ns) and a register port on its own 100 MHz clock. Timing ECOs on the same database give faster grades of the
same netlist at 800 MHz (1.25 ns) and 833 MHz (1.20 ns).

![Routed layout at 1.30 ns](runs/ogd_routed.png)

## Status

**Release 1.2** (tag `v1.2`, on the commit that holds this release's documents). From RTL commit `de6beb5` on,
`s_axis_tready` stays low for a beat in a slice header's place while `CTRL.enable` is 0, so the next slice waits
at the source; before it, the input register took the next slice's header and dealing beat whatever the enable
said. All three revisions were built again from an empty build folder and signed off in run r17: every target
that `make signoff` runs, run one by one at `de6beb5` with the release flags, gave SIGNOFF PASS under `--release`
for `signoff/ogd.toml` (1.30 ns), `signoff/ogd_eco.toml` (1.25 ns, ECO of 190 cells) and
`signoff/ogd_eco_833.toml` (1.20 ns, ECO of 238 cells), with record 17 of 17 in each, and every own check passed.
`runs/signoff.csv` was then renewed with r17's figures. `signoff/pending` is empty, and CI passed in a fresh
clone of this release's documents. `runs/r17_sha256.txt` lists the hashes of the release's databases, views, tools and
kit files, so that a rebuild can be compared byte for byte.

Open points, each with its figures in the known limitations of the integration notes:

- setup at 1.20 ns is +1.0 ps, 4.9 ps less than its ECO repaired for at global route, and hold at FF at 1.30 ns
  is +5.7 ps, against the 5 ps kept for chip timing;
- 13 um2 of cell area is left under the 54% utilization limit in the ECO revisions (18 um2 at 1.30 ns);
- the databases rebuild byte for byte only on a build machine like this release's;
- the drop rests on the committed bump lattice and on the SRAMs' Liberty power;
- SRAM timing is typical-only, so every slack through an SRAM is an estimate;
- the LEF abstract's size is the bounding box of the L;
- no region holds the logic to the planned split, and an area at the southwest of the corner square stays empty;
- 70,471 logic cells against the plan's 50,000, with four lanes kept for the throughput goal;
- two control mutants survive that no stream can catch, and 280 flops of never-selected contexts stay in the netlist;
- the Liberty models cover the functional mode only, and their writer's order of arcs is not fixed from run to run;
- `eco/round.tcl` repeats three report lines of `flow/global_route.tcl`;
- no grade faster than 1.20 ns was tried.

## Targets and measured results

Every figure is from r17 (commit `de6beb5`, where the RTL last changed): each revision's from its own sign-off run
and the own checks that `make signoff` runs after it.

| target | limit | 1.30 ns | 1.25 ns | 1.20 ns | run |
|---|---|---|---|---|---|
| Workload throughput | at least 450 nodes per 1,000 cycles | 484 | 484 | 484 | r17 |
| Bench runs, gate-level runs | all pass | 16 of 16 items, 24 of 24 on the netlist | 24 of 24 on the netlist | 24 of 24 on the netlist | r17 |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 18 of 20 in control | same RTL | same RTL | r17 |
| Coverage | 90% of lines and branches | 99.7% lines, 99.5% branches | same RTL | same RTL | r17 |
| Setup at SS | no miss at the period | +43.9 ps at 1.30 ns | +28.4 ps at 1.25 ns | +1.0 ps at 1.20 ns | r17 |
| Hold at FF (TT, SS) | no miss, with 5 ps kept for chip timing | +5.7 ps (+13.9, +28.4) | +7.5 ps (+16.0, +29.9) | +7.5 ps (+16.0, +29.9) | r17 |
| ECO size | at most 4% of the frozen cells touched | . | 190 (0.23%): 70 added, 86 flavour-swapped, 2 resized, 32 moved, no clock buffer | 238 (0.29%): 70 added, 127 flavour-swapped, 7 resized, 34 moved, no clock buffer | r17 |
| SLVT share | at most 32% (28% at 1.30 ns) | 0.05% (42 cells) | 0.15% (128 cells) | 0.20% (171 cells) | r17 |
| Static IR drop, committed bumps | at most 2% per rail (aim 1.8%) | 1.24% VDD, 1.55% VSS | 1.25% VDD, 1.58% VSS | 1.28% VDD, 1.61% VSS | r17 |
| Static IR drop, bumps at a 20 um phase | at most 2% per rail | 1.36% VDD, 1.51% VSS | 1.38% VDD, 1.53% VSS | 1.40% VDD, 1.56% VSS | r17 |
| Die area | at most 47,830 um2 (the 218.7 um box) | 47,830 um2 | same outline | same outline | r17 |
| Utilization | 54% of the L core | 54.0% routed (20,429 um2), 52.0% placed | 54.0% routed (20,434 um2) | 54.0% routed (20,434 um2) | r17 |
| Port skew, clock skew, clock slew | ASAP7 limits | 14 ps, 58 ps, 25 ps | 14 ps, 59 ps, 25 ps | 14 ps, 59 ps, 25 ps | r17 |
| DRC | no class beyond a stock block's | 0 markers | 0 markers | 0 markers | r17 |
| Routing, LVS, equivalence | clean | 0 violations, pass, pass | 0 violations, pass, pass | 0 violations, pass, pass | r17 |
| Scan shift and chains, own checks | every chain | 16 chains (929 to 930 flops, 78 on `reg_clk`) shift and meet the scan targets | 16 chains shift on the ECO netlist and meet the scan targets | 16 chains shift on the ECO netlist and meet the scan targets | r17 |
| Four-state reset, own check | no unknown control output | pass | same RTL | same RTL | r17 |
| Hand-off views, own check | pins, ports and slack agree | pass, every slack within 0.001 ps | pass, every slack within 0.001 ps | pass, every slack within 0.001 ps | r17 |
| Power at TT, workload | (recorded) | 89.6 mW, 61.8 mW in the SRAMs | 91.6 mW, 62.7 mW in the SRAMs | 93.9 mW, 63.8 mW in the SRAMs | r17 |
| Cells | 100,000 allowed in the netlist | 70,471 logic cells, 83,357 placed | 70,471 logic cells, 83,427 placed | 70,471 logic cells, 83,427 placed | r17 |

## Tools

Yosys with `read_slang`, SymbiYosys with ABC, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 and the ASAP7
platform of OpenROAD-flow-scripts under `$FLOW_HOME/platforms/asap7`. Sign-off is the machine's `signoff` command,
which the project needs and does not contain. Only its verdict SIGNOFF PASS counts as signed off.

## Commands

The test command is `bash .ci/run`. It installs what it uses and runs `make ci`: the sign-off command's lock,
design, bench, coverage and mutant checks, a read of both ECO configurations, the bin order proof, the four-state
reset check, the flow through placement with the sign-off command's early check, the floorplan and bump checks, and
the unit tests of the own checks.

| command | does |
|---|---|
| `make place` | the flow through detailed placement |
| `make signoff` | the four-state reset check, the flow to GDS, both ECOs, each revision's sign-off run and the same own checks, and the hand-off views |
| `make views` | the hand-off views of the three revisions and their check |

Every result goes under `build/`: the 1.30 ns flow into `build/ogd/`, the ECOs into `build/ogd/eco/` and
`build/ogd/eco_833/`, the views into a `views/` folder beside each final database, and the sign-off reports into
`build/signoff/`. A stage runs again when the content of its inputs or settings changes, and every result is
rebuilt from committed files. The integration notes list every command.
