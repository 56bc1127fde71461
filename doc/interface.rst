====================================
Diopside-OGD interface and registers
====================================

This page gives what is seen at the ports and registers of ``ogd``, fully enough to verify the
block from. The stream format and the decoding rules are in the specification.

Ports
=====

=================================== ====== ========== ==============================================
port                                dir    clock      meaning
=================================== ====== ========== ==============================================
``clk``                             in     .          core clock
``rst_n``                           in     async      core reset, active low
``s_axis_tdata[127:0]``             in     clk        compressed slice beats
``s_axis_tvalid``                   in     clk        beat offered
``s_axis_tlast``                    in     clk        last beat of a slice
``s_axis_tready``                   out    clk        beat accepted when high with ``tvalid``
``m_axis_tdata[127:0]``             out    clk        two points, point 0 in ``[63:0]``
``m_axis_tkeep[15:0]``              out    clk        ``16'hFFFF``, ``16'h00FF`` or ``16'h0000``
``m_axis_tuser[8:0]``               out    clk        subtree index, first beat of a slice
``m_axis_tlast``                    out    clk        last beat of a slice
``m_axis_tvalid``                   out    clk        beat offered
``m_axis_tready``                   in     clk        beat taken
``reg_clk``                         in     .          register port clock
``reg_rst_n``                       in     async      register port reset, active low
``reg_req``                         in     reg_clk    access request (four-phase)
``reg_we``                          in     reg_clk    write when high
``reg_addr[7:0]``                   in     reg_clk    byte address, bits [1:0] ignored
``reg_wdata[31:0]``                 in     reg_clk    write data
``reg_ack``                         out    reg_clk    access done
``reg_rdata[31:0]``                 out    reg_clk    read data, valid while ``reg_ack`` is high
``scan_en``                         in     clk        scan shift enable, 0 in functional mode
``test_mode``                       in     .          test mode, 0 in functional mode
``scan_in[15:0]``                   in     clk        scan chain inputs
``scan_out[15:0]``                  out    clk        scan chain outputs
=================================== ====== ========== ==============================================

Both streams follow AXI4-Stream. A beat passes in a cycle in which ``tvalid`` and ``tready`` are
both high, and a source holds its beat until it passes. The block's inputs are registered at the
pins, and ``s_axis_tready`` and ``m_axis_tvalid`` come straight from flops.

Register port
=============

An access is a four-phase handshake on ``reg_clk``. The host raises ``reg_req`` with ``reg_we``,
``reg_addr`` and ``reg_wdata`` stable, and holds them until ``reg_ack`` rises. For a read,
``reg_rdata`` is valid while ``reg_ack`` is high. The host then lowers ``reg_req``, the block
lowers ``reg_ack``, and the next access may start once ``reg_ack`` is low. Only one access is ever
in flight, so a write and a read of one register never overlap at the port.

The register file lives in the core domain. An access takes a few cycles of each clock, and the
core samples the register for a read, or writes it, in one ``clk`` cycle.

Registers
=========

Reads of unmapped addresses return zero, and writes to them or to read-only registers are ignored.

========= =============== ====== ============== ===============================================
address   name            access reset          contents
========= =============== ====== ============== ===============================================
``0x00``  ``ID``          RO     see contents   ``{16'h4F47, 8'h01, 8'(LANES)}``
``0x04``  ``CTRL``        RW     ``1``          bit 0 ``enable``: while it is 0, no beat is
                                                taken in the place of a slice header. Bits
                                                [31:1] read as zero.
``0x08``  ``STATUS``      RO     ``0``          bit 0 slice in progress, from ``s_axis``
                                                taking its first beat until its closing beat
                                                enters the point stream's output register;
                                                bit 1 ``ERROR`` not zero; bit 2 discarding,
                                                while the dispatcher discards beats after a
                                                stream error, up to the ``tlast`` that ends
                                                them; bits [7:4] lane busy, one bit a lane
``0x0C``  ``ERROR``       W1C    ``0``          bits [6:0] stream error causes, bits [11:8] the
                                                lanes that found a segment, level or bits error
``0x10``  ``SLICES``      RO     ``0``          slices closed on the point stream, failed ones too
``0x14``  ``NODES``       RO     ``0``          nodes decoded (all depths, wrapping)
``0x18``  ``POINTS``      RO     ``0``          points sent on the point stream (wrapping)
``0x1C``  ``DISCARDS``    RO     ``0``          input beats that the dispatcher drops: the
                                                beat that shows a marker, header, dealing or
                                                length error and each beat discarded after it,
                                                and after a lane error the beats of the slice
                                                not yet dealt (wrapping)
``0x20``  ``SCRATCH``     RW     ``0``          no effect on the decoder
========= =============== ====== ============== ===============================================

Where requests meet
-------------------

- A write of 1 to an ``ERROR`` bit in the cycle that the decoder sets that bit leaves it set.
- A read of a counter returns its value in the cycle that the core samples it. An increment in
  that cycle shows in the next read.
- Clearing ``CTRL.enable`` lets every slice whose first beat ``s_axis`` has taken finish. From the
  cycle that the write takes effect, ``s_axis_tready`` stays low for a beat in a slice header's
  place, so the next slice waits at the source until ``CTRL.enable`` is set again.

Resets at the ports
-------------------

=============================== =============================================================
case                            outcome
=============================== =============================================================
``rst_n`` low, port in use      ``s_axis_tready`` low at once. ``m_axis_tvalid`` low within
                                three cycles, the open packet cut without ``tlast``. Register
                                accesses wait, and those already completed in the core return
                                their data.
``rst_n`` released              registers at their reset values. The first beat offered is
                                taken as a slice header when it carries the marker.
``reg_rst_n`` low               ``reg_ack`` low at once, the access in flight is dropped (a
                                write that already reached the core may have taken effect).
                                The decoder keeps running.
``reg_rst_n`` released          the first request is served normally.
=============================== =============================================================
