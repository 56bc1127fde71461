# Diopside-OGD

Diopside-OGD is the octree geometry decoder of a point cloud decoder chip. It takes compressed geometry slices on a
128-bit AXI4-Stream, splits each slice into subtrees, decodes them on four lanes with a context-adaptive binary
arithmetic decoder at one bin a cycle, and sends the decoded points, two per beat, on a second 128-bit
AXI4-Stream. It is one flat block in ASAP7 with twelve 256x64 SRAMs, an L-shaped outline, a core clock of 770 MHz
(1.30 ns) and a register port on its own 100 MHz clock. Timing ECOs on the same database give faster grades of the
same netlist at 800 MHz (1.25 ns) and 833 MHz (1.20 ns).

![Routed layout at 1.30 ns](runs/ogd_routed.png)

## Status

**Release 1.3** (tag `v1.3`, on the commit that holds this release's documents). From RTL commit `85e77af` on, every
slice whose first beat `s_axis` has taken runs to its end after `CTRL.enable` falls, and `STATUS` bit 0 is 1 from
that beat until the slice's closing beat enters the point stream's output register; before it, a header that the
input register took before the write waited there unseen. The flow gives the scan enable a buffer tree by location
(`0dacaa3`) and the registers behind the scan inputs more hold uncertainty in repair (`082db74`), and the 1.20 ns
ECO repairs to a 10 ps setup margin (`b6e8b64`) and routes one listed net afresh (`de547a2`). All three revisions
were built again and signed off in run r20: every target that `make signoff` runs after the flow, run one by one
with the release flags, gave SIGNOFF PASS under `--release` for `signoff/ogd.toml` (1.30 ns), `signoff/ogd_eco.toml`
(1.25 ns, ECO of 99 cells) and `signoff/ogd_eco_833.toml` (1.20 ns, ECO of 199 cells), with record 17 of 17 in each,
and every own check passed. r20 took the stages up to global placement from r18, a build of `85e77af` from an empty
build folder, and a second build of them from an empty folder matched them byte for byte. CI passed in a fresh clone
of `de547a2`, the last commit before the release documents, and `runs/signoff.csv` was then renewed with r20's
figures. `signoff/pending` is empty. `runs/r20_sha256.txt` lists the hashes of the release's databases, views, tools
and kit files, so that a rebuild can be compared byte for byte.

Open points, each with its figures in the known limitations of the integration notes:

- setup at 1.20 ns is +9.3 ps, and hold at FF at 1.30 ns is +6.5 ps, against the 5 ps kept for chip timing;
- the 1.20 ns ECO removes the wires of one net named in `eco/reroute_833.txt` so that detailed routing plans its
  pins, a list that holds for this layout only;
- the nets of the scan enable tree share their buffers' names in the databases before the final one;
- the databases rebuild byte for byte only on a build machine like this release's;
- the drop rests on the committed bump lattice and on the SRAMs' Liberty power;
- SRAM timing is typical-only, so every slack through an SRAM is an estimate;
- the LEF abstract's size is the bounding box of the L;
- no region holds the logic to the planned split, and an area at the southwest of the corner square stays empty;
- 70,607 logic cells against the plan's 50,000, with four lanes kept for the throughput goal;
- two control mutants survive that no stream can catch, and 280 flops of never-selected contexts stay in the netlist;
- the three-lane configuration has no committed cases and was run only in part;
- the Liberty models cover the functional mode only, and their writer's order of arcs is not fixed from run to run;
- `eco/round.tcl` repeats three report lines of `flow/global_route.tcl`, and `beat_taken` in `rtl/ogd.sv` repeats
  the input register's own `accept`;
- no grade faster than 1.20 ns was tried.

## Targets and measured results

Every figure is from r20 (RTL commit `85e77af`; flow `b103b69`, 1.20 ns ECO `de547a2`): each revision's from its
own sign-off run and the own checks that `make signoff` runs after it.

| target | limit | 1.30 ns | 1.25 ns | 1.20 ns | run |
|---|---|---|---|---|---|
| Workload throughput | at least 450 nodes per 1,000 cycles | 484 | 484 | 484 | r20 |
| Bench runs, gate-level runs | all pass | 16 of 16 items, 24 of 24 on the netlist | 24 of 24 on the netlist | 24 of 24 on the netlist | r20 |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 18 of 20 in control | same RTL | same RTL | r20 |
| Coverage | 90% of lines and branches | 99.7% lines, 99.5% branches | same RTL | same RTL | r20 |
| Setup at SS | no miss at the period | +45.9 ps at 1.30 ns | +25.6 ps at 1.25 ns | +9.3 ps at 1.20 ns | r20 |
| Hold at FF (TT, SS) | no miss, with 5 ps kept for chip timing | +6.5 ps (+13.9, +28.0) | +8.0 ps (+15.5, +28.3) | +8.0 ps (+15.5, +28.7) | r20 |
| ECO size | at most 4% of the frozen cells touched | . | 99 (0.12%): 32 added, 63 flavour-swapped, 3 resized, 1 moved, no clock buffer | 199 (0.24%): 32 added, 151 flavour-swapped, 14 resized, 2 moved, no clock buffer | r20 |
| SLVT share | at most 32% (28% at 1.30 ns) | 0.14% (116 cells) | 0.21% (176 cells) | 0.32% (266 cells) | r20 |
| Static IR drop, committed bumps | at most 2% per rail (aim 1.8%) | 1.24% VDD, 1.55% VSS | 1.25% VDD, 1.58% VSS | 1.28% VDD, 1.61% VSS | r20 |
| Static IR drop, bumps at a 20 um phase | at most 2% per rail | 1.36% VDD, 1.51% VSS | 1.38% VDD, 1.53% VSS | 1.40% VDD, 1.56% VSS | r20 |
| Die area | at most 47,830 um2 (the 218.7 um box) | 47,830 um2 | same outline | same outline | r20 |
| Utilization | 54% of the L core | 53.4% routed (20,232 um2), 51.5% placed | 53.4% routed (20,234 um2) | 53.4% routed (20,235 um2) | r20 |
| Port skew, clock skew, clock slew | ASAP7 limits | 19 ps, 63 ps, 22 ps | 20 ps, 63 ps, 22 ps | 20 ps, 64 ps, 22 ps | r20 |
| DRC | no class beyond a stock block's | 0 markers | 0 markers | 0 markers | r20 |
| Routing, LVS, equivalence | clean | 0 violations, pass, pass | 0 violations, pass, pass | 0 violations, pass, pass | r20 |
| Scan shift and chains, own checks | every chain | 16 chains (929 to 930 flops, 78 on `reg_clk`) shift and meet the scan targets | 16 chains shift on the ECO netlist and meet the scan targets | 16 chains shift on the ECO netlist and meet the scan targets | r20 |
| Four-state reset, own check | no unknown control output | pass | same RTL | same RTL | r20 |
| Hand-off views, own check | pins, ports and slack agree | pass, every slack within 0.001 ps | pass, every slack within 0.001 ps | pass, every slack within 0.001 ps | r20 |
| Power at TT, workload | (recorded) | 89.9 mW, 61.8 mW in the SRAMs | 92.0 mW, 62.7 mW in the SRAMs | 94.2 mW, 63.8 mW in the SRAMs | r20 |
| Cells | 100,000 allowed in the netlist | 70,607 logic cells, 82,734 placed | 70,607 logic cells, 82,766 placed | 70,607 logic cells, 82,766 placed | r20 |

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
