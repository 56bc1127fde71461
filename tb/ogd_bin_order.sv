// Formal harness for the bin order of a lane's controller and bin decoder

module ogd_bin_order (
  input  logic        clk,
  input  logic        clear,
  input  logic        failed,
  input  logic        hold,
  input  logic [4:0]  cfg_depth,
  input  logic [4:0]  cfg_split,
  input  logic        header_valid,
  input  logic [62:0] header_root,
  input  logic [7:0]  header_subtree,
  input  logic        bits_ready,
  input  logic [62:0] pop_data,
  input  logic [8:0]  child_count,
  input  logic        slot_valid,
  input  logic        lookup_done,
  input  logic [5:0]  setup_neighbors,
  input  logic        points_flushed,
  input  logic        byte_valid,
  input  logic [7:0]  byte_data,
  input  logic        byte_pad
);

  logic       start;
  logic       run;
  logic       context_valid;
  logic [5:0] context_neighbors;
  logic [2:0] context_bin;
  logic [6:0] context_index;
  logic       load;
  logic       fire;
  logic [2:0] fire_bin;
  logic       candidate_valid;
  logic [2:0] expected_bin;
  logic       first_cycle = 1'b1;

  // controller, context index and decoder, wired as in the lane
  ogd_lane_ctrl u_ctrl (
    .clk              (clk),
    .reset            (clear),
    .failed           (failed),
    .cfg_depth        (cfg_depth),
    .cfg_split        (cfg_split),
    .header_valid     (header_valid),
    .header_root      (header_root),
    .header_subtree   (header_subtree),
    .header_take      (),
    .bits_ready       (bits_ready),
    .segment_end      (),
    .active           (),
    .start            (start),
    .run              (run),
    .last_depth       (),
    .subtree          (),
    .parity           (),
    .coordinate_max   (),
    .pop              (),
    .pop_select       (),
    .pop_address      (),
    .pop_data         (pop_data),
    .write_select     (),
    .level_start      (),
    .child_count      (child_count),
    .slot_valid       (slot_valid),
    .lookup_start     (),
    .setup_node       (),
    .lookup_done      (lookup_done),
    .setup_neighbors  (setup_neighbors),
    .level_flush      (),
    .level_clear      (),
    .context_valid    (context_valid),
    .context_neighbors(context_neighbors),
    .context_bin      (context_bin),
    .load             (load),
    .fire             (fire),
    .fire_bin         (fire_bin),
    .candidate_valid  (candidate_valid),
    .decode_node      (),
    .decode_new_block (),
    .point_flush      (),
    .points_flushed   (points_flushed)
  );

  ogd_context u_context (
    .neighbors    (context_neighbors),
    .bin          (context_bin),
    .context_index(context_index)
  );

  // The lane holds the decoder on a failure or a full point queue at the last depth. A free hold,
  // independent of failed, covers both.
  ogd_bin_decoder u_decoder (
    .clk            (clk),
    .reset          (clear),
    .start          (start),
    .run            (run),
    .hold           (hold),
    .context_valid  (context_valid),
    .context_index  (context_index),
    .byte_valid     (byte_valid),
    .byte_data      (byte_data),
    .byte_pad       (byte_pad),
    .byte_take      (),
    .window_count   (),
    .load           (load),
    .fire           (fire),
    .fire_bin       (fire_bin),
    .candidate_valid(candidate_valid),
    .bin_value      (),
    .overrun        ()
  );

  // Every flop starts at an arbitrary value, so the reset is assumed in the first cycle and the
  // checks start after it.
  always_ff @(posedge clk) begin
    first_cycle <= 1'b0;
  end

  always_comb begin
    if (first_cycle) begin
      assume (clear);
    end
  end

  // bins fired since the subtree start
  always_ff @(posedge clk) begin
    if (clear || start) begin
      expected_bin <= 3'd0;
    end else if (fire) begin
      expected_bin <= expected_bin + 3'd1;
    end
  end

  // bins of a node fire in order
  always_comb begin
    if (!first_cycle && fire) begin
      assert (fire_bin == expected_bin);
    end
  end

  // The prior flag is clear at every bin 0, so the contexts {bin 0, prior 1} are never selected.
  always_comb begin
    if (!first_cycle && fire && fire_bin == 3'd0) begin
      assert (!u_decoder.prior);
    end
  end

endmodule
