// Octree geometry decoder. Slices arrive on the bitstream input, the dispatcher deals each lane its
// substream, the lanes decode their subtrees in parallel and the point merge sends the points on
// the point stream. The register file sits in the core clock behind a bridge from reg_clk.

module ogd #(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [127:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  input  logic         s_axis_tlast,
  output logic         s_axis_tready,
  output logic [127:0] m_axis_tdata,
  output logic [15:0]  m_axis_tkeep,
  output logic [8:0]   m_axis_tuser,
  output logic         m_axis_tlast,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Resets
  logic       core_reset_n_async;
  logic       port_reset_n_async;
  logic       bridge_reset_n_async;
  logic [1:0] core_reset_retime;
  logic [1:0] port_reset_retime;
  logic [1:0] bridge_reset_retime;
  logic       core_reset;
  logic       port_reset;
  logic       bridge_reset;

  ogd_reset_sync u_core_reset_sync (
    .clk        (clk),
    .rst_async_n(rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_reset_n_async)
  );

  ogd_reset_sync u_port_reset_sync (
    .clk        (reg_clk),
    .rst_async_n(reg_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (port_reset_n_async)
  );

  ogd_reset_sync u_bridge_reset_sync (
    .clk        (clk),
    .rst_async_n(reg_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (bridge_reset_n_async)
  );

  // Each released reset takes two more flops before it drives synchronous resets, so that a reset
  // asserted between edges reaches every flop of its domain on the same edge.
  always_ff @(posedge clk) begin
    core_reset_retime <= {core_reset_retime[0], !core_reset_n_async};
    bridge_reset_retime <= {bridge_reset_retime[0], !bridge_reset_n_async};
  end

  always_ff @(posedge reg_clk) begin
    port_reset_retime <= {port_reset_retime[0], !port_reset_n_async};
  end

  assign core_reset = core_reset_retime[1];
  assign port_reset = port_reset_retime[1];
  assign bridge_reset = bridge_reset_retime[1];

  // Bitstream input
  logic         beat_valid;
  logic [127:0] beat_data;
  logic         beat_last;
  logic         beat_ready;
  logic         bitstream_ready;
  logic         enable;
  logic         beat_taken;
  logic         at_header;
  logic         header_next;

  // A beat takes a slice header's place after a core reset and after each tlast. While CTRL.enable
  // is 0, ready stays low for such a beat, so the next slice waits at the source.
  assign beat_taken = s_axis_tvalid && bitstream_ready;
  assign header_next = beat_taken ? s_axis_tlast : at_header;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      at_header <= 1'b1;
    end else begin
      at_header <= header_next;
    end
  end

  ogd_axis_skid #(
    .WIDTH(129)
  ) u_bitstream_skid (
    .clk      (clk),
    .rst      (core_reset),
    .in_valid (s_axis_tvalid),
    .in_data  ({s_axis_tlast, s_axis_tdata}),
    .in_ready (bitstream_ready),
    .in_hold  (header_next && !enable),
    .out_valid(beat_valid),
    .out_data ({beat_last, beat_data}),
    .out_ready(beat_ready)
  );

  // The released reset gates ready after its flop, so no beat is taken in the cycle a reset starts.
  assign s_axis_tready = bitstream_ready && core_reset_n_async;

  // Dispatcher
  logic [4:0]              cfg_depth;
  logic [4:0]              cfg_split;
  logic                    abort;
  logic [LANES-1:0]        lane_in_valid;
  logic [LANES-1:0][127:0] lane_in_data;
  logic [LANES-1:0]        lane_in_last;
  logic [LANES-1:0]        lane_in_ready;
  logic [LANES-1:0]        lane_busy;
  logic [LANES-1:0]        lane_error;
  logic [LANES-1:0][6:0]   lane_error_cause;
  logic [LANES-1:0]        lane_node_done;
  logic                    close_request;
  logic                    close_failed;
  logic                    closed;
  logic                    header_taken;
  logic                    slice_open;
  logic                    discarding;
  logic [LANES-1:0]        busy;
  logic [6:0]              error_causes;
  logic [LANES-1:0]        error_lanes;
  logic                    beat_discarded;

  ogd_dispatch #(
    .LANES(LANES)
  ) u_dispatch (
    .clk             (clk),
    .rst             (core_reset),
    .beat_valid      (beat_valid),
    .beat_data       (beat_data),
    .beat_last       (beat_last),
    .beat_ready      (beat_ready),
    .header_taken    (header_taken),
    .cfg_depth       (cfg_depth),
    .cfg_split       (cfg_split),
    .abort           (abort),
    .lane_valid      (lane_in_valid),
    .lane_data       (lane_in_data),
    .lane_last       (lane_in_last),
    .lane_ready      (lane_in_ready),
    .lane_busy       (lane_busy),
    .lane_error      (lane_error),
    .lane_error_cause(lane_error_cause),
    .close_request   (close_request),
    .close_failed    (close_failed),
    .closed          (closed),
    .slice_open      (slice_open),
    .discarding      (discarding),
    .busy            (busy),
    .error_causes    (error_causes),
    .error_lanes     (error_lanes),
    .beat_discarded  (beat_discarded)
  );

  // A slice is in progress from the port taking its header, so count the headers that the input
  // register holds and the dispatcher has not yet taken (at most its two entries).
  logic [1:0] headers_inside;
  logic       slice_in_progress;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      headers_inside <= '0;
    end else begin
      headers_inside <= headers_inside + 2'(beat_taken && at_header) - 2'(header_taken);
    end
  end

  assign slice_in_progress = slice_open || headers_inside != 2'd0;

  // Lanes
  logic [LANES-1:0]        lane_out_valid;
  logic [LANES-1:0][127:0] lane_out_data;
  logic [LANES-1:0]        lane_out_pair;
  logic [LANES-1:0][7:0]   lane_out_subtree;
  logic [LANES-1:0]        lane_out_ready;

  for (genvar i = 0; i < LANES; i++) begin : lane
    ogd_lane u_lane (
      .clk        (clk),
      .rst        (core_reset),
      .scan_en    (scan_en),
      .test_mode  (test_mode),
      .cfg_depth  (cfg_depth),
      .cfg_split  (cfg_split),
      .abort      (abort),
      .in_valid   (lane_in_valid[i]),
      .in_data    (lane_in_data[i]),
      .in_last    (lane_in_last[i]),
      .in_ready   (lane_in_ready[i]),
      .out_valid  (lane_out_valid[i]),
      .out_data   (lane_out_data[i]),
      .out_pair   (lane_out_pair[i]),
      .out_subtree(lane_out_subtree[i]),
      .out_ready  (lane_out_ready[i]),
      .busy       (lane_busy[i]),
      .error      (lane_error[i]),
      .error_cause(lane_error_cause[i]),
      .node_done  (lane_node_done[i])
    );
  end

  // Point merge
  logic         point_valid;
  logic [127:0] point_data;
  logic [15:0]  point_keep;
  logic [8:0]   point_user;
  logic         point_last;
  logic         point_ready;

  ogd_point_merge #(
    .LANES(LANES)
  ) u_point_merge (
    .clk          (clk),
    .rst          (core_reset),
    .lane_valid   (lane_out_valid),
    .lane_data    (lane_out_data),
    .lane_pair    (lane_out_pair),
    .lane_subtree (lane_out_subtree),
    .lane_ready   (lane_out_ready),
    .abort        (abort),
    .close_request(close_request),
    .close_failed (close_failed),
    .closed       (closed),
    .out_valid    (point_valid),
    .out_data     (point_data),
    .out_keep     (point_keep),
    .out_user     (point_user),
    .out_last     (point_last),
    .out_ready    (point_ready)
  );

  ogd_axis_skid #(
    .WIDTH(154)
  ) u_point_skid (
    .clk      (clk),
    .rst      (core_reset),
    .in_valid (point_valid),
    .in_data  ({point_last, point_user, point_keep, point_data}),
    .in_ready (point_ready),
    .in_hold  (1'b0),
    .out_valid(m_axis_tvalid),
    .out_data ({m_axis_tlast, m_axis_tuser, m_axis_tkeep, m_axis_tdata}),
    .out_ready(m_axis_tready)
  );

  // Point stream events
  logic       point_sent;
  logic       slice_closed;
  logic [1:0] points_sent;

  assign point_sent = m_axis_tvalid && m_axis_tready;
  assign slice_closed = point_sent && m_axis_tlast;
  assign points_sent = point_sent ? {m_axis_tkeep[8], m_axis_tkeep[0] && !m_axis_tkeep[8]} : 2'd0;

  // Register port
  logic        access;
  logic        access_write;
  logic [5:0]  access_word;
  logic [31:0] access_write_data;
  logic [31:0] access_read_data;
  logic        port_ack;

  ogd_reg_bridge u_reg_bridge (
    .reg_clk          (reg_clk),
    .reg_reset        (port_reset),
    .reg_req          (reg_req),
    .reg_we           (reg_we),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (port_ack),
    .reg_rdata        (reg_rdata),
    .clk              (clk),
    .core_side_reset  (bridge_reset),
    .core_reset       (core_reset),
    .access           (access),
    .access_write     (access_write),
    .access_word      (access_word),
    .access_write_data(access_write_data),
    .access_read_data (access_read_data)
  );

  // The released reset gates the acknowledge after its flop, as for s_axis_tready.
  assign reg_ack = port_ack && port_reset_n_async;

  ogd_regs #(
    .LANES(LANES)
  ) u_regs (
    .clk              (clk),
    .rst              (core_reset),
    .access           (access),
    .access_write     (access_write),
    .access_word      (access_word),
    .access_write_data(access_write_data),
    .access_read_data (access_read_data),
    .enable           (enable),
    .slice_open       (slice_in_progress),
    .discarding       (discarding),
    .lane_busy        (busy),
    .error_causes     (error_causes),
    .error_lanes      (error_lanes),
    .slice_closed     (slice_closed),
    .points_sent      (points_sent),
    .beat_discarded   (beat_discarded),
    .node_done        (lane_node_done)
  );

  // Scan chains are stitched in the netlist, which drives these outputs.
  assign scan_out = '0;

endmodule
