# Diopside-OGD

Diopside-OGD is the octree geometry decoder of a point cloud decoder chip. It takes compressed geometry slices on a
128-bit AXI4-Stream, splits each slice into subtrees, decodes them on four lanes with a context-adaptive binary
arithmetic decoder at one bin a cycle, and sends the decoded points, two per beat, on a second 128-bit
AXI4-Stream. It is one flat block in ASAP7 with twelve 256x64 SRAMs, an L-shaped outline, a core clock of 770 MHz
(1.30 ns) and a register port on its own 100 MHz clock. Timing ECOs on the same database give faster grades of the
same netlist at 800 MHz (1.25 ns) and 833 MHz (1.20 ns).

![Routed layout at 1.30 ns](runs/ogd_routed.png)

## Status

**Release 1.1.2** (tag `v1.1.2` on `28af692`, where CI passed). All three revisions are signed off, and one `make
signoff` now remakes every figure of the table below. In run r16 it ran at commit `713075d` with the release flags
and gave SIGNOFF PASS under `--release` for `signoff/ogd.toml` (1.30 ns), `signoff/ogd_eco.toml` (1.25 ns, ECO of
114 cells) and `signoff/ogd_eco_833.toml` (1.20 ns, ECO of 202 cells), with record 17 of 17 in each, and every own
check passed. `signoff/pending` is empty.

r16 finished the build that r15 began from an empty folder on the current build machine. That machine is the
build machine of this release: the 1.30 ns routed layout that it builds differs from release 1.1.1's from
detailed routing on, while every stage repeats itself byte for byte on it (runs/r15), so the timing, drop and ECO
figures below differ from release 1.1.1's. `runs/r15_sha256.txt` and `runs/r16_sha256.txt` list the hashes of
every database of the release, of the tools and of the kit files, so that a rebuild can be compared byte for byte.

Open points, each with its figures in the known limitations of the integration notes:

- the databases rebuild byte for byte only on a build machine like this release's, and `runs/signoff.csv` still
  holds release 1.1.1's figures, within whose tolerance every figure of r16 lies;
- setup at 1.20 ns is +3.0 ps, 2 ps less than its ECO repaired for at global route, and hold at FF at 1.30 ns is
  +6.3 ps, against the 5 ps kept for chip timing;
- the drop rests on the committed bump lattice and on the SRAMs' Liberty power;
- SRAM timing is typical-only, so every slack through an SRAM is an estimate;
- the LEF abstract's size is the bounding box of the L;
- about 40 um2 of cell area is left under the 54% utilization limit;
- no region holds the logic to the planned split, and 2,800 um2 at the southwest of the corner square stays empty;
- 70,088 logic cells against the plan's 50,000, with four lanes kept for the throughput goal;
- two control mutants survive that no stream can catch, and 280 flops of never-selected contexts stay in the netlist;
- the Liberty models cover the functional mode only, and their writer's order of arcs is not fixed from run to run;
- `eco/round.tcl` repeats three report lines of `flow/global_route.tcl`;
- no grade faster than 1.20 ns was tried.

## Targets and measured results

Every figure is from r16 (commit `713075d`): each revision's from its own sign-off run and the own checks that
`make signoff` runs after it. The RTL last changed at `8c15553`.

| target | limit | 1.30 ns | 1.25 ns | 1.20 ns | run |
|---|---|---|---|---|---|
| Workload throughput | at least 450 nodes per 1,000 cycles | 484 | 484 | 484 | r16 |
| Bench runs, gate-level runs | all pass | 16 of 16 items, 24 of 24 on the netlist | 24 of 24 on the netlist | 24 of 24 on the netlist | r16 |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 18 of 20 in control | same RTL | same RTL | r16 |
| Coverage | 90% of lines and branches | 99.7% lines, 99.5% branches | same RTL | same RTL | r16 |
| Setup at SS | no miss at the period | +44.9 ps at 1.30 ns | +24.3 ps at 1.25 ns | +3.0 ps at 1.20 ns | r16 |
| Hold at FF (TT, SS) | no miss, with 5 ps kept for chip timing | +6.3 ps (+14.7, +29.0) | +8.2 ps (+15.7, +29.1) | +8.2 ps (+15.7, +29.0) | r16 |
| ECO size | at most 4% of the frozen cells touched | . | 114 (0.14%): 44 added, 68 flavour-swapped, 2 resized, no clock buffer | 202 (0.24%): 44 added, 143 flavour-swapped, 15 resized, no clock buffer | r16 |
| SLVT share | at most 32% (28% at 1.30 ns) | 0.09% (76 cells) | 0.17% (142 cells) | 0.26% (218 cells) | r16 |
| Static IR drop, committed bumps | at most 2% per rail (aim 1.8%) | 1.23% VDD, 1.55% VSS | 1.25% VDD, 1.58% VSS | 1.28% VDD, 1.61% VSS | r16 |
| Static IR drop, bumps at a 20 um phase | at most 2% per rail | 1.36% VDD, 1.51% VSS | 1.38% VDD, 1.53% VSS | 1.40% VDD, 1.56% VSS | r16 |
| Die area | at most 47,830 um2 (the 218.7 um box) | 47,830 um2 | same outline | same outline | r16 |
| Utilization | 54% of the L core | 53.9% routed, 51.9% placed | 53.9% routed | 53.9% routed (3.6 um2 added) | r16 |
| Port skew, clock skew, clock slew | ASAP7 limits | 14 ps, 49 ps, 21 ps | 14 ps, 49 ps, 21 ps | 14 ps, 49 ps, 21 ps | r16 |
| DRC | no class beyond a stock block's | 0 markers | 0 markers | 0 markers | r16 |
| Routing, LVS, equivalence | clean | 0 violations, pass, pass | 0 violations, pass, pass | 0 violations, pass, pass | r16 |
| Scan shift and chains, own checks | every chain | 16 chains (929 to 930 flops, 78 on `reg_clk`) shift and meet the scan targets | 16 chains shift on the ECO netlist and meet the scan targets | 16 chains shift on the ECO netlist and meet the scan targets | r16 |
| Four-state reset, own check | no unknown control output | pass | same RTL | same RTL | r16 |
| Hand-off views, own check | pins, ports and slack agree | pass, every slack within 0.001 ps | pass, every slack within 0.001 ps | pass, every slack within 0.001 ps | r16 |
| Power at TT, workload | (recorded) | 89.8 mW, 61.8 mW in the SRAMs | 91.8 mW, 62.7 mW in the SRAMs | 94.1 mW, 63.8 mW in the SRAMs | r16 |
| Cells | 100,000 allowed in the netlist | 70,088 logic cells, 83,157 placed | 70,088 logic cells, 83,201 placed | 70,088 logic cells, 83,201 placed | r16 |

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
