// Subtree and depth sequencing of a lane. A node moves through two stages: in setup it is popped
// from the current node FIFO and its neighbors are read from the map, and in decode its eight bins
// are offered to the bin decoder. The next node is popped as the current one starts decoding, and
// a depth ends once its last node's children and map word are written, when the FIFOs and map
// halves swap and the first node of the next depth is popped in the same cycle.

module ogd_lane_ctrl (
  input  logic        clk,
  input  logic        reset,
  input  logic        failed,
  input  logic [4:0]  cfg_depth,
  input  logic [4:0]  cfg_split,
  input  logic        header_valid,
  input  logic [62:0] header_root,
  input  logic [7:0]  header_subtree,
  output logic        header_take,
  input  logic        bits_ready,
  output logic        segment_end,
  output logic        active,
  output logic        start,
  output logic        run,
  output logic        last_depth,
  output logic [7:0]  subtree,
  output logic        parity,
  output logic [20:0] coordinate_max,
  output logic        pop,
  output logic        pop_select,
  output logic [7:0]  pop_address,
  input  logic [62:0] pop_data,
  output logic        write_select,
  output logic        level_start,
  input  logic [8:0]  child_count,
  input  logic        slot_valid,
  output logic        lookup_start,
  output logic [62:0] setup_node,
  input  logic        lookup_done,
  input  logic [5:0]  setup_neighbors,
  output logic        level_flush,
  output logic        level_clear,
  output logic        context_valid,
  output logic [5:0]  context_neighbors,
  output logic [2:0]  context_bin,
  input  logic        load,
  input  logic        fire,
  input  logic [2:0]  fire_bin,
  input  logic        candidate_valid,
  output logic [62:0] decode_node,
  output logic        decode_new_block,
  output logic        point_flush,
  input  logic        points_flushed
);

  typedef enum logic [1:0] {
    IDLE,
    DECODE,
    FINISH
  } state_t;

  typedef enum logic [1:0] {
    SETUP_EMPTY,
    SETUP_FETCH,
    SETUP_LOOKUP,
    SETUP_READY
  } setup_t;

  state_t     state;
  setup_t     setup_state;
  logic [4:0] depth;
  logic [8:0] level_count;
  logic [8:0] pop_index;
  logic       first_of_level;
  logic       setup_ready;
  logic       transfer;
  logic       decode_pending;
  logic [2:0] offer_bin;
  logic [5:0] decode_neighbors;
  logic       same_block;
  logic       drained;
  logic       descend;
  logic       finish;
  logic       pop_open;
  logic       pop_this_level;
  logic       pop_next_level;

  logic [4:0] setup_age;
  logic [4:0] decode_age;
  logic [4:0] last_child_age;
  logic       last_child_check;

  // subtree state
  assign active = state != IDLE;
  assign run = state == DECODE;
  assign header_take = state == IDLE && header_valid && !failed;
  assign start = header_take;
  assign point_flush = state == FINISH;
  assign segment_end = state == FINISH && points_flushed;

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (header_take) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          if (finish) begin
            state <= FINISH;
          end
        end
        default: begin
          if (points_flushed) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // depth end, with the last child slot written and no bin left
  assign drained = run && pop_index == level_count && setup_state == SETUP_EMPTY && !decode_pending &&
                   !candidate_valid && !slot_valid;
  assign descend = drained && !last_depth && child_count != 9'd0;
  assign finish = drained && !descend;
  assign level_flush = drained && !last_depth;
  assign level_clear = descend;
  assign level_start = start || descend;

  always_ff @(posedge clk) begin
    if (reset) begin
      depth <= '0;
      level_count <= '0;
      pop_index <= '0;
      write_select <= 1'b0;
      first_of_level <= 1'b0;
    end else if (header_take) begin
      depth <= cfg_split;
      level_count <= 9'd1;
      pop_index <= 9'd1;
      write_select <= 1'b0;
      first_of_level <= 1'b1;
    end else if (descend) begin
      depth <= depth + 5'd1;
      level_count <= child_count;
      pop_index <= 9'(pop_next_level);
      write_select <= !write_select;
      first_of_level <= 1'b1;
    end else begin
      if (pop_this_level) begin
        pop_index <= pop_index + 9'd1;
      end
      if (transfer) begin
        first_of_level <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (header_take) begin
      subtree <= header_subtree;
      coordinate_max <= ~({21{1'b1}} << cfg_split);
    end else if (descend) begin
      coordinate_max <= {coordinate_max[19:0], 1'b1};
    end
  end

  assign last_depth = depth == cfg_depth - 5'd1;
  assign parity = depth[0];

  // pops, the first of a depth from the FIFO just written
  assign pop_open = run && !failed && bits_ready;
  assign pop_next_level = descend && pop_open;
  assign pop_this_level = pop_open && pop_index != level_count &&
                          (setup_state == SETUP_EMPTY || (setup_ready && transfer));
  assign pop = pop_this_level || pop_next_level;
  assign pop_select = pop_next_level ? write_select : !write_select;
  assign pop_address = pop_next_level ? 8'd0 : pop_index[7:0];

  // setup stage
  assign setup_ready = setup_state == SETUP_READY;
  assign lookup_start = setup_state == SETUP_FETCH;

  always_ff @(posedge clk) begin
    if (reset) begin
      setup_state <= SETUP_EMPTY;
    end else if (header_take) begin
      setup_state <= SETUP_READY;
    end else begin
      case (setup_state)
        SETUP_EMPTY: begin
          if (pop) begin
            setup_state <= SETUP_FETCH;
          end
        end
        SETUP_FETCH: begin
          setup_state <= SETUP_LOOKUP;
        end
        SETUP_LOOKUP: begin
          if (lookup_done) begin
            setup_state <= SETUP_READY;
          end
        end
        default: begin
          if (transfer && pop) begin
            setup_state <= SETUP_FETCH;
          end else if (transfer) begin
            setup_state <= SETUP_EMPTY;
          end
        end
      endcase
    end
  end

  // The root needs no map reads, since its only block holds nothing but itself.
  always_ff @(posedge clk) begin
    if (header_take) begin
      setup_node <= header_root;
    end else if (setup_state == SETUP_FETCH) begin
      setup_node <= pop_data;
    end
  end

  // bins offered to the decoder, bin 0 straight from setup
  assign context_valid = run && (decode_pending || setup_ready);
  assign context_neighbors = decode_pending ? decode_neighbors : setup_neighbors;
  assign context_bin = decode_pending ? offer_bin : 3'd0;
  assign transfer = load && !decode_pending;

  always_ff @(posedge clk) begin
    if (reset || start) begin
      decode_pending <= 1'b0;
      offer_bin <= '0;
    end else if (transfer) begin
      decode_pending <= 1'b1;
      offer_bin <= 3'd1;
    end else if (load) begin
      decode_pending <= offer_bin != 3'd7;
      offer_bin <= offer_bin + 3'd1;
    end
  end

  // decode stage, with a new map block when the children's block changes
  assign same_block = setup_node[62:43] == decode_node[62:43] && setup_node[41:22] == decode_node[41:22] &&
                      setup_node[20:1] == decode_node[20:1];

  always_ff @(posedge clk) begin
    if (transfer) begin
      decode_node <= setup_node;
      decode_neighbors <= setup_neighbors;
      decode_new_block <= first_of_level || !same_block;
    end
  end

  // Ages of the nodes in flight, for the check that a node's last child is written at most 24
  // cycles after its pop. The level swap relies on this bound.
  always_ff @(posedge clk) begin
    if (pop || header_take) begin
      setup_age <= 5'd1;
    end else if (setup_age != 5'd31) begin
      setup_age <= setup_age + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (transfer) begin
      decode_age <= setup_age + 5'd1;
    end else if (decode_age != 5'd31) begin
      decode_age <= decode_age + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      last_child_check <= 1'b0;
    end else begin
      last_child_check <= fire && fire_bin == 3'd7 && !last_depth;
    end
    if (fire) begin
      last_child_age <= decode_age + 5'd1;
    end
    if (last_child_check) begin
      assert (last_child_age <= 5'd24);
    end
  end

endmodule
