=========================
r03: first placement
=========================

The full RTL went through ``make place`` with four lanes: synthesis, the L floorplan, macro and pin placement, the
power grid, scan flop replacement, timing-driven global placement, repair and detailed placement. Timing is at the
slow corner (SS, 0.63 V, 100 C) with 5% OCV, 10% on the SRAM, 40 ps of setup uncertainty, the scan flops and the
lane clock gates in, and ideal clocks, so hold is not judged yet. The SRAM has only a typical view, so every slack
here is an estimate.

==================================== ==========================
figure                               placed
==================================== ==========================
worst setup slack                    +0.031 ns
total negative slack                 0
cells, taps included                 79,686
cell area                            11,240 um2
utilization of the L core            57.6% (target 54%)
global placement overflow            0.10
slew, capacitance, fanout            no violation
SLVT, LVT, RVT share of cells        0.0%, 28.5%, 71.5%
scan flops                           14,018 of 14,024 flops
CI run from a clean copy             14 min 11 s
==================================== ==========================

The first global placement stalled in its timing-driven buffering, still at iteration 0 after 12 minutes, because
the netlist carried the 12,000 buffers that ABC adds for delay. The floorplan stage now removes them, and repair
after placement buffers again where the wires need it (about 1,700 buffers, most of them in the scan enable tree).
Global placement then took 2 minutes.

Detailed placement first failed (DPL-0036) on six flops of lane 0's map that global placement had left over an
SRAM, with the rows around it full. A displacement limit of 2,000 sites by 400 rows legalizes them.

The scan enable reached all 14,018 scan flops straight from its pin with a slew of 94 ns, because port buffering
and repair both skip nets under case analysis. The flow now buffers the test pins itself and releases their case
analysis while it repairs, and it repairs once more after legalization.

::

    worst slack max 30.55
    tns max 0.00
    cells: 79686, cell area 11240 um2
    flavour R   56943 cells,  71.5%
    flavour L   22720 cells,  28.5%
    flavour SL     23 cells,   0.0%

The worst paths all run inside the lanes, from the bin sequencing flags of ``ogd_lane_ctrl`` (``decode_pending``,
``offer_bin``) to the candidate range registers of ``ogd_bin_decoder`` (``candidate_ranges``), through 19 to 22
cells with +31 to +55 ps of slack. Lanes 0 and 1 in the north arm are the slowest.

The cells and SRAMs fill 57.6% of the L core, over the 54% target, and the floorplan check lists this as open in
the pending list. At the same area the core would need about 36,400 um2 for 54%, before the clock tree and repair
add their share.
