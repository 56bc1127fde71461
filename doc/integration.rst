=================
Integration notes
=================

Diopside-OGD is delivered as one flat hard block, ``ogd``, for the point cloud decoder chip. The chip carries two
copies, and each decodes alternate geometry slices. This page lists what the chip must provide around the block.

Clocks and resets
=================

``clk`` is the core clock, 770 MHz (1.30 ns) in the signed-off revision and 800 MHz (1.25 ns) after the timing
ECO. ``reg_clk`` runs at 100 MHz and is asynchronous to ``clk``. In scan shift both run at 100 MHz.

``rst_n`` and ``reg_rst_n`` may be asserted at any time, asynchronously, and must be held low for at least three
cycles of their own clock. They are released inside the block through its reset synchronizers, so the chip needs
no release sequencing. A reset of one domain alone is allowed and is described in the interface page.

Streams
=======

Both streams are AXI4-Stream with 128-bit data. The bitstream source must present a slice as the specification
defines it, with ``tlast`` on its last beat. After a core reset the source may restart with any slice header.
Beats of a slice cut by the reset are discarded up to its ``tlast``.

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

Physical
========

The block is an L in a 218.7 x 218.7 um box with a 95 x 95 um notch at the northeast, which the attribute decoder's
SRAM block fills. Signals use M1 to M7. The supply mesh is on M8 and M9 and is fed from the chip's bumps:
a VDD and a VSS lattice at a 40 um pitch, offset by 20 um from each other, with 16 um pads, at the centres listed
in ``signoff/ogd_bumps.toml``. The static drop limit of 2% is judged with those feed points; fewer bumps or other
places need a new drop analysis.

Hand-off views
==============

``make views`` writes the views of each revision beside its final database, in ``build/ogd/views`` for
1.30 ns and ``build/ogd/eco/views`` for 1.25 ns, and checks them against the layout before it passes.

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
