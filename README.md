# Diopside-OGD

Diopside-OGD is the octree geometry decoder of a point cloud decoder chip. It takes compressed geometry slices on a
128-bit AXI4-Stream, splits each slice into subtrees, decodes them on four lanes with a context-adaptive binary
arithmetic decoder at one bin a cycle, and sends the decoded points, two per beat, on a second 128-bit
AXI4-Stream. It is one flat block in ASAP7 with twelve 256x64 SRAMs, an L-shaped outline, a core clock of 770 MHz
(1.30 ns) and a register port on its own 100 MHz clock. Timing ECOs on the same database give faster grades of the
same netlist at 800 MHz (1.25 ns) and 833 MHz (1.20 ns).

![Placed layout](runs/ogd_layout.png) ![Routed layout](runs/ogd_routed.png) ![Routed layout at 1.20 ns](runs/ogd_eco_833_routed.png)

## Status

**Release 1.1** (tag `v1.1`). It adds a third revision, the 833 MHz grade at 1.20 ns, made by a timing ECO
(`eco/repair_833.tcl`, one round) on the frozen 1.30 ns database of r11 under the rules of the 1.25 ns ECO
(runs/r13). The 1.30 ns and 1.25 ns revisions are those of release 1.0: no input of their flow or ECO stages has
changed, and every stage key of both was found unchanged. The release runs of 1.1 (`make signoff
OGD_SIGNOFF_FLAGS=--release ECO_SIGNOFF_FLAGS=--release ECO833_SIGNOFF_FLAGS=--release
SIGNOFF_OUT=build/signoff/release_1_1` in a clean clone of the tagged commit `4b3e8f8`, holding the r11 build)
rebuilt only the 1.20 ns ECO and its views, to the same netlist and layout as r13, and exited with status 0 with
SIGNOFF PASS and record 17 of 17 for all three configurations.

- **1.30 ns: signed off.** `signoff run signoff/ogd.toml` gave SIGNOFF PASS on the r11 database, and again with
  `--release` for releases 1.0, 1.0.1 and 1.1 (SIGNOFF PASS, record 17 of 17). Every own check passes on it.
- **1.25 ns: signed off.** The timing ECO in `eco/` (one round) touched 94 cells of the frozen database, and
  `signoff run signoff/ogd_eco.toml` gave SIGNOFF PASS, and again with `--release` for each release (record 17
  of 17). Every own check passes on it.
- **1.20 ns: signed off.** The 1.20 ns ECO's round 1 touched 197 cells of the frozen database (0.24%), and
  `signoff run signoff/ogd_eco_833.toml --record` gave SIGNOFF PASS in r13 with setup +4.7 ps and hold +8.0 ps,
  and again with `--release` for release 1.1 (record 17 of 17). Every own check passes on it: ECO limits,
  floorplan and utilization, scan chains and shift, the drop with the bumps at a 20 um phase, and the views.

`signoff/pending` is empty. The open and weak points are listed below. RTL freeze is at commit `8c15553`, the
last commit that changed the RTL, and the outline fixed then (a 218.7 um box with a 95 um notch, derived in the
floorplan page) is now a locked goal.

Four lanes are kept. The trial netlist's rule of the cell count nearest 50,000 would pick three lanes (63,621
cells against 82,264 for four), but three lanes decode at most 375 nodes per 1,000 cycles, below the throughput
goal of 450 (runs/r01).

## Targets and measured results

Figures of the 1.30 ns revision are from the sign-off run of r11, those of the 1.25 ns revision from the ECO's
sign-off run of r11, both built from `14d9ea7`. Figures of the 1.20 ns revision are from the sign-off run with
`--record` of r13, whose ECO scripts are those of `dfe9b5b`, on the same frozen database. Throughput and the
four-state check rest on the RTL of `8c15553`.

| target | limit | 1.30 ns | 1.25 ns | 1.20 ns | run |
|---|---|---|---|---|---|
| Workload throughput | at least 450 nodes per 1,000 cycles | 484 | 484 | 484 | r02, r11, r13 |
| Bench runs, gate-level runs | all pass | 16 of 16 items, 24 of 24 on the netlist | 24 of 24 on the netlist | 24 of 24 on the netlist | r11, r13 |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 18 of 20 in control, and no correct test can catch the two survivors | same RTL | same RTL | r11, r12, r13 |
| Coverage | 90% of lines and branches | 99.7% lines, 99.5% branches | same RTL | same RTL | r11, r13 |
| Setup at SS | no miss at the period | +39.4 ps at 1.30 ns | +25.6 ps at 1.25 ns | +4.7 ps at 1.20 ns | r11, r13 |
| Hold at FF (TT, SS) | no miss, with 5 ps kept for chip timing | +5.2 ps (+14.4, +22.9) | +8.0 ps (+15.4, +27.9) | +8.0 ps (+15.4, +27.9) | r11, r13 |
| ECO size | at most 4% of the frozen cells touched | . | 94 (0.11%): 44 added, 48 flavour-swapped, 2 resized, no clock buffer | 197 (0.24%): 44 added, 140 flavour-swapped, 13 resized, no clock buffer | r11, r13 |
| SLVT share | at most 32% (28% at 1.30 ns) | 0.09% (76 cells) | 0.15% (122 cells) | 0.26% (213 cells) | r11, r13 |
| Static IR drop, committed bumps | at most 2% per rail (aim 1.8%) | 1.23% VDD, 1.55% VSS | 1.25% VDD, 1.58% VSS | 1.28% VDD, 1.61% VSS | r11, r13 |
| Static IR drop, bumps at a 20 um phase | at most 2% per rail | not run | 1.38% VDD, 1.53% VSS | 1.40% VDD, 1.56% VSS | r11, r13 |
| Die area | at most 47,830 um2 (the 218.7 um box) | 47,830 um2 | same outline | same outline | r11, r13 |
| Utilization | 54% of the L core | 53.9% routed, 51.9% placed | 53.9% routed | 53.9% routed (3.5 um2 added) | r11, r13 |
| Port skew, clock skew, clock slew | ASAP7 limits | 15 ps, 47 ps, 21 ps | 15 ps, 47 ps, 21 ps | 15 ps, 47 ps, 21 ps | r11, r13 |
| DRC | no class beyond a stock block's | 0 markers | 0 markers | 0 markers | r11, r13 |
| Routing, LVS, equivalence | clean | 0 violations, pass, pass | 0 violations, pass, pass | 0 violations, pass, pass | r11, r13 |
| Scan shift and chains, own checks | every chain | 16 chains (929 to 930 flops, 78 on `reg_clk`) shift and meet the scan targets | 16 chains shift on the ECO netlist | 16 chains shift on the ECO netlist and meet the scan targets | r11, r13 |
| Four-state reset, own check | no unknown control output | pass | same RTL | same RTL | `scripts/fourstate_sim.py` at `adf8d04` |
| Hand-off views, own check | pins, ports and slack agree | pass, every slack within 0.001 ps | pass, every slack within 0.001 ps | pass, every slack within 0.001 ps | r11, r13 |
| Power at TT, workload | (recorded) | 89.8 mW, 61.8 mW in the SRAMs | 91.8 mW, 62.7 mW in the SRAMs | 94.1 mW, 63.8 mW in the SRAMs | r11, r13 |
| Cells | 100,000 allowed in the netlist | 70,088 logic cells, 83,157 placed | 70,088 logic cells, 83,201 placed | 70,088 logic cells, 83,201 placed | r11, r13 |

## Known weak points

- Hold at FF is +5.2 ps at 1.30 ns, just over the 5 ps kept for the chip's flat timing. The flow's own extraction
  read +4.9 ps on `scan_in[11]`, whose scan flops get no extra repair uncertainty, unlike the functional port
  registers.
- The routed utilization is 53.9% against 54%, so more hold or repair buffers have about 40 um2 of room (38 um2
  in the 1.20 ns revision).
- Setup at 1.20 ns is +4.7 ps, the ECO's 5 ps repair margin less the 0.4 ps by which its estimate differed from
  sign-off. The worst paths are the input window and the bin decode loop of the lanes; three endpoints are within
  5 ps.
- The drop analysis rests on the bump lattice in `signoff/ogd_bumps.toml` (1.58% at 1.25 ns, and 1.53% with the
  lattice at a 20 um phase) and on the SRAM power that its Liberty states. Other feed points need a new analysis.
- The LEF abstract's size is the bounding box, since the kit's technology LEF has no overlap layer. Only its
  obstructions follow the L.
- Every slack through an SRAM rests on its typical-only timing view and is an estimate.
- Cells are 70,088 logic cells against the plan's 50,000, with four lanes kept for the throughput goal.
- Two control mutants survive, and no stream can catch them (the verification section of the specification,
  runs/r12). Mutant 95 changes only context 29 of lane 0, a context of bin 0 with `prior` set, which the context
  rules never select. `make prove_bin_order` proves that `prior` is 0 at every bin 0, but the sign-off command's
  own proof of the mutant stays undecided. Mutant 98 changes only the order in which waiting lanes are served after
  a reset, an order that the specification leaves free.
- The netlist keeps 10 contexts a lane (280 flops in all, with their load enables) that are never selected: those
  of bin 0 with `prior` set. The RTL is frozen, so they stay.
- The lane control's 24-cycle assertion can fire from a random state before the first reset in RTL simulation.
  Gate-level runs do not carry it.
- The Liberty models cover the functional mode only. Shift is timed by the standalone SDC of the shift mode.
- `eco/round.tcl` repeats three report lines of `flow/global_route.tcl`, which keys the signed-off 1.30 ns build,
  so they stay.
- No grade faster than 1.20 ns was tried. `make eco_room` counts every cell on a failing path: 4.97% of the cells
  at 1.175 ns, over the 4% touch limit, but at 1.20 ns it counted 2,231 cells where the repair touched 197, so the
  count alone does not rule a faster grade out.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file, top `ogd` |
| `tb/` | the self-checking testbench `ogd_tb`, the four-state reset bench and the bin order proof |
| `model/` | the Python reference model, the encoder and the case generator |
| `tests/cases/` | test streams and expected points, generated by `model/make_cases.py` |
| `constraints/` | SDC of the modes `func` and `shift` |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and the flow settings |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, floorplan and budgets, integration notes, design review |
| `runs/` | the table of runs and a record of each run that decided something |

## Tools

The flow needs Yosys with `read_slang`, SymbiYosys with ABC, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3
and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME/platforms/asap7`. Sign-off is the machine's
`signoff` command, which the project needs and does not contain. Only its verdict SIGNOFF PASS counts as signed off.

## Commands

The test command is `bash .ci/run`, which runs `make ci`: `signoff run signoff/ogd.toml --only lock,design,bench,coverage,mutants`,
`signoff validate` of both ECO configurations, the bin order proof, the flow through placement, `signoff run --early` on the placed database, the floorplan check
and the check of the bump feed points.

| command | does |
|---|---|
| `make synth`, `make place` | synthesis, and the flow through detailed placement, into `build/ogd/` |
| `make signoff` | the whole flow to GDS, the sign-off command and own checks at 1.30 ns, then both ECOs, their sign-off and own checks, and the views (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`; `OGD_SIGNOFF_FLAGS`, `ECO_SIGNOFF_FLAGS` and `ECO833_SIGNOFF_FLAGS` set each revision's flags) |
| `make views` | hand-off views of the three revisions (LEF, Liberty at SS and FF, standalone SDC, links to GDS, netlist and SPEF) and their check |
| `make check_routed` | the floorplan check and the utilization on the routed layout |
| `python3 model/make_cases.py` | regenerates `tests/cases/` |
| `python3 model/test_model.py` | tests of the model |
| `python3 scripts/fourstate_sim.py` | four-state reset check in Icarus |
| `make prove_bin_order` | proof that the bins of every node fire in order, with `prior` clear at bin 0 |
| `make scan_shift` | scan shift simulation through every chain of the final netlist |
| `make check_chains` | scan chains of the final layout against the scan targets |
| `make image`, `make routed_image` | pictures of the placed and routed layout in `runs/` |
| `make eco`, `make eco_signoff`, `make eco_scan_shift` | the 1.25 ns timing ECO on the final database into `build/ogd/eco/`, its own limits check, and its sign-off with `signoff/ogd_eco.toml` |
| `make eco_833`, `make eco_833_signoff` | the 1.20 ns timing ECO on the final database into `build/ogd/eco_833/`, its own limits check, and its sign-off with `signoff/ogd_eco_833.toml` |
| `make eco_833_scan_shift`, `make eco_833_routed`, `make eco_833_chains` | scan shift through the 1.20 ns netlist, the floorplan check and utilization, and the scan chain check of its layout |
| `make eco_833_drop_phase` | the sign-off command's drop check of the 1.20 ns layout with the bump lattice at a 20 um phase |
| `make eco_833_paths`, `make eco_833_image` | paths below the repair margin at 1.20 ns on the frozen database grouped by registers, with clock arrivals; picture of the 1.20 ns layout |
| `make eco_room` | SLVT share of the final database, and the slack and instances on failing paths at 1.25 ns (`ECO_PERIOD_PS` sets another period) |
| `make bumps`, `make check_bumps` | writes, or checks, the bump feed points of the drop analysis from the placed design |
| `python3 scripts/ir_map.py` | drop map (PNG and text) from the sign-off run's pin voltages |

`build/` is a link to a folder outside the checkout, made by hand, so that every run starts empty.
