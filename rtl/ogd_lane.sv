// One subtree decoding lane. The decode logic (sequencing, occupancy map, bin decoder and child
// generator) runs on a gated clock that is open while the input buffer holds a beat, a subtree is
// in progress, or a reset or abort is under way. The input buffer, the point FIFO and the gate
// enable run on the free clock, so beats are taken and points are handed on with the gate closed.

module ogd_lane (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [4:0]   cfg_depth,
  input  logic [4:0]   cfg_split,
  input  logic         abort,
  input  logic         in_valid,
  input  logic [127:0] in_data,
  input  logic         in_last,
  output logic         in_ready,
  output logic         out_valid,
  output logic [127:0] out_data,
  output logic         out_pair,
  output logic [7:0]   out_subtree,
  input  logic         out_ready,
  output logic         busy,
  output logic         error,
  output logic [6:0]   error_cause,
  output logic         node_done
);

  logic        clear;
  logic        gate_enable;
  logic        decode_clk;
  logic        failed;
  logic [2:0]  causes;

  logic        accept;
  logic        holds_beat;
  logic        segment_error;
  logic        header_valid;
  logic [62:0] header_root;
  logic [7:0]  header_subtree;
  logic        header_take;
  logic        segment_end;
  logic        byte_valid;
  logic [7:0]  byte_data;
  logic        byte_pad;
  logic        byte_take;
  logic [4:0]  window_count;
  logic        bits_ready;

  logic        active;
  logic        start;
  logic        run;
  logic        last_depth;
  logic [7:0]  subtree;
  logic        parity;
  logic [20:0] coordinate_max;
  logic        pop;
  logic        pop_select;
  logic [7:0]  pop_address;
  logic [62:0] pop_data;
  logic        write_select;
  logic        level_start;
  logic [8:0]  child_count;
  logic        lookup_start;
  logic [62:0] setup_node;
  logic        lookup_done;
  logic [5:0]  setup_neighbors;
  logic        level_flush;
  logic        level_clear;
  logic        context_valid;
  logic [5:0]  context_neighbors;
  logic [2:0]  context_bin;
  logic [6:0]  context_index;
  logic        load;
  logic        fire;
  logic [2:0]  fire_bin;
  logic        candidate_valid;
  logic        bin_value;
  logic        overrun;
  logic        hold;
  logic [62:0] decode_node;
  logic        decode_new_block;

  logic        slot_valid;
  logic        slot_child;
  logic [5:0]  slot_cell;
  logic [6:0]  slot_block;
  logic        slot_new_block;
  logic        map_slot;
  logic        level_error;
  logic        point_valid;
  logic [62:0] point_data;
  logic        point_flush;
  logic        points_flushed;

  logic              half_valid;
  logic [62:0]       half_point;
  logic              push_pair;
  logic              push_single;
  logic              push;
  logic [134:0]      push_entry;
  logic [1:0][134:0] queue;
  logic              queue_write;
  logic              queue_read;
  logic [1:0]        queue_count;
  logic              queue_full;
  logic              queue_pop;
  logic [134:0]      queue_head;

  assign clear = rst || abort;

  // clock gate of the decode logic
  assign gate_enable = rst || abort || holds_beat || active;

  ogd_clock_gate u_gate (
    .clk        (clk),
    .enable     (gate_enable),
    .test_enable(scan_en || test_mode),
    .gated_clk  (decode_clk)
  );

  ogd_lane_input u_input (
    .clk           (clk),
    .reset         (clear),
    .cfg_split     (cfg_split),
    .in_valid      (in_valid),
    .in_data       (in_data),
    .in_last       (in_last),
    .in_ready      (in_ready),
    .accept        (accept),
    .holds_beat    (holds_beat),
    .segment_error (segment_error),
    .header_valid  (header_valid),
    .header_root   (header_root),
    .header_subtree(header_subtree),
    .header_take   (header_take),
    .segment_end   (segment_end),
    .byte_valid    (byte_valid),
    .byte_data     (byte_data),
    .byte_pad      (byte_pad),
    .byte_take     (byte_take),
    .window_count  (window_count),
    .bits_ready    (bits_ready)
  );

  ogd_lane_ctrl u_ctrl (
    .clk              (decode_clk),
    .reset            (clear),
    .failed           (failed),
    .cfg_depth        (cfg_depth),
    .cfg_split        (cfg_split),
    .header_valid     (header_valid),
    .header_root      (header_root),
    .header_subtree   (header_subtree),
    .header_take      (header_take),
    .bits_ready       (bits_ready),
    .segment_end      (segment_end),
    .active           (active),
    .start            (start),
    .run              (run),
    .last_depth       (last_depth),
    .subtree          (subtree),
    .parity           (parity),
    .coordinate_max   (coordinate_max),
    .pop              (pop),
    .pop_select       (pop_select),
    .pop_address      (pop_address),
    .pop_data         (pop_data),
    .write_select     (write_select),
    .level_start      (level_start),
    .child_count      (child_count),
    .slot_valid       (slot_valid),
    .lookup_start     (lookup_start),
    .setup_node       (setup_node),
    .lookup_done      (lookup_done),
    .setup_neighbors  (setup_neighbors),
    .level_flush      (level_flush),
    .level_clear      (level_clear),
    .context_valid    (context_valid),
    .context_neighbors(context_neighbors),
    .context_bin      (context_bin),
    .load             (load),
    .fire             (fire),
    .fire_bin         (fire_bin),
    .candidate_valid  (candidate_valid),
    .decode_node      (decode_node),
    .decode_new_block (decode_new_block),
    .point_flush      (point_flush),
    .points_flushed   (points_flushed)
  );

  ogd_occupancy_map u_map (
    .clk           (decode_clk),
    .reset         (clear),
    .clear_all     (start),
    .level_clear   (level_clear),
    .parity        (parity),
    .coordinate_max(coordinate_max),
    .lookup_start  (lookup_start),
    .node          (setup_node),
    .lookup_done   (lookup_done),
    .neighbors     (setup_neighbors),
    .slot_valid    (map_slot),
    .slot_child    (slot_child),
    .slot_cell     (slot_cell),
    .slot_block    (slot_block),
    .slot_new_block(slot_new_block),
    .level_flush   (level_flush)
  );

  ogd_context u_context (
    .neighbors    (context_neighbors),
    .bin          (context_bin),
    .context_index(context_index)
  );

  // Points leave only as fast as the point FIFO drains, so the last depth waits for room there.
  assign hold = failed || (last_depth && queue_full);

  ogd_bin_decoder u_decoder (
    .clk            (decode_clk),
    .reset          (clear),
    .start          (start),
    .run            (run),
    .hold           (hold),
    .context_valid  (context_valid),
    .context_index  (context_index),
    .byte_valid     (byte_valid),
    .byte_data      (byte_data),
    .byte_pad       (byte_pad),
    .byte_take      (byte_take),
    .window_count   (window_count),
    .load           (load),
    .fire           (fire),
    .fire_bin       (fire_bin),
    .candidate_valid(candidate_valid),
    .bin_value      (bin_value),
    .overrun        (overrun)
  );

  ogd_child_gen u_child_gen (
    .clk             (decode_clk),
    .reset           (clear),
    .level_start     (level_start),
    .last_depth      (last_depth),
    .write_select    (write_select),
    .fire            (fire),
    .fire_bin        (fire_bin),
    .decode_node     (decode_node),
    .decode_new_block(decode_new_block),
    .bin_value       (bin_value),
    .pop             (pop),
    .pop_select      (pop_select),
    .pop_address     (pop_address),
    .pop_data        (pop_data),
    .slot_valid      (slot_valid),
    .slot_child      (slot_child),
    .slot_cell       (slot_cell),
    .slot_block      (slot_block),
    .slot_new_block  (slot_new_block),
    .map_slot        (map_slot),
    .child_count     (child_count),
    .level_error     (level_error),
    .point_valid     (point_valid),
    .point_data      (point_data)
  );

  // stream errors, the first one only
  assign causes = {overrun, level_error, segment_error};

  always_ff @(posedge clk) begin
    if (clear) begin
      failed <= 1'b0;
      error <= 1'b0;
      error_cause <= '0;
    end else begin
      failed <= failed || causes != 3'd0;
      error <= !failed && causes != 3'd0;
      error_cause <= failed ? 7'd0 : {causes, 4'd0};
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      node_done <= 1'b0;
    end else begin
      node_done <= fire && fire_bin == 3'd7;
    end
  end

  // points paired into beats, an odd last point of a subtree alone
  assign push_pair = point_valid && half_valid;
  assign push_single = point_flush && half_valid && !queue_full;
  assign push = push_pair || push_single;
  assign push_entry = {push_pair, subtree, push_pair ? point_data : 63'd0, half_point};
  assign points_flushed = !half_valid;

  always_ff @(posedge clk) begin
    if (clear) begin
      half_valid <= 1'b0;
    end else if (point_valid) begin
      half_valid <= !half_valid;
    end else if (push_single) begin
      half_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (point_valid && !half_valid) begin
      half_point <= point_data;
    end
  end

  // point FIFO and its output register
  assign queue_full = queue_count == 2'd2;
  assign queue_head = queue[queue_read];
  assign queue_pop = queue_count != 2'd0 && (!out_valid || out_ready);

  always_ff @(posedge clk) begin
    if (push) begin
      queue[queue_write] <= push_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
    end else begin
      queue_write <= queue_write ^ push;
      queue_read <= queue_read ^ queue_pop;
      queue_count <= queue_count + 2'(push) - 2'(queue_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      out_valid <= 1'b0;
    end else if (queue_pop) begin
      out_valid <= 1'b1;
    end else if (out_ready) begin
      out_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      out_pair <= queue_head[134];
      out_subtree <= queue_head[133:126];
      out_data <= {1'b0, queue_head[125:63], 1'b0, queue_head[62:0]};
    end
  end

  // busy from flops, conservative by a cycle at its end
  always_ff @(posedge clk) begin
    if (clear) begin
      busy <= 1'b0;
    end else begin
      busy <= accept || holds_beat || active || half_valid || queue_count != 2'd0 || out_valid;
    end
  end

endmodule
