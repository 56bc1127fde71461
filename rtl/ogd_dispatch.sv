// The dispatcher takes each slice from the bitstream input, checks its header and deals the payload
// beats to the lanes as the dealing beats say, one beat a cycle while the target lanes have room.
// It counts each lane's substream down to mark its last beat, checks tlast, and after a stream error
// discards beats through the next tlast. An error also holds abort until every lane is empty, and at
// the end of every slice the point merge is asked for the closing beat.

module ogd_dispatch #(
  parameter int LANES = 4
) (
  input  logic                    clk,
  input  logic                    rst,

  // Bitstream beats
  input  logic                    beat_valid,
  input  logic [127:0]            beat_data,
  input  logic                    beat_last,
  output logic                    beat_ready,
  output logic                    header_taken,

  // Lanes
  output logic [4:0]              cfg_depth,
  output logic [4:0]              cfg_split,
  output logic                    abort,
  output logic [LANES-1:0]        lane_valid,
  output logic [LANES-1:0][127:0] lane_data,
  output logic [LANES-1:0]        lane_last,
  input  logic [LANES-1:0]        lane_ready,
  input  logic [LANES-1:0]        lane_busy,
  input  logic [LANES-1:0]        lane_error,
  input  logic [LANES-1:0][6:0]   lane_error_cause,

  // Point merge
  output logic                    close_request,
  output logic                    close_failed,
  input  logic                    closed,

  // Register file
  output logic                    slice_open,
  output logic                    discarding,
  output logic [LANES-1:0]        busy,
  output logic [6:0]              error_causes,
  output logic [LANES-1:0]        error_lanes,
  output logic                    beat_discarded
);

  localparam logic [31:0] MARKER = 32'h4F47_4431;
  localparam logic [4:0] MAX_DEPTH = 5'd21;
  localparam logic [17:0] RUN_LENGTH = 18'd64;

  // A beat handed to a lane shows in the registered busy flags at most three cycles later.
  localparam logic [1:0] SETTLE_CYCLES = 2'd3;

  typedef enum logic [1:0] {
    HEADER,
    DEALING,
    PAYLOAD,
    DISCARD
  } state_t;

  state_t                 state;
  logic                   failing;
  logic [1:0]             settle;
  logic [LANES-1:0][15:0] lane_remaining;
  logic [LANES-1:0]       lane_final;
  logic [LANES-1:0]       lane_empty;
  logic [17:0]            slice_remaining;
  logic                   slice_final;
  logic [6:0]             run_remaining;
  logic                   run_final;
  logic [127:0]           deal_lanes;
  logic [LANES-1:0]       lane_error_seen;
  logic [LANES-1:0][6:0]  lane_cause_seen;

  // Header fields
  logic [4:0]       header_depth;
  logic [4:0]       header_split;
  logic [2:0]       header_lanes;
  logic [3:0][15:0] header_length;
  logic [17:0]      header_total;
  logic             marker_bad;
  logic             header_bad;

  assign header_depth = beat_data[36:32];
  assign header_split = beat_data[41:37];
  assign header_lanes = beat_data[44:42];
  assign header_length = beat_data[111:48];
  assign marker_bad = beat_data[31:0] != MARKER;

  always_comb begin
    header_total = '0;
    for (int i = 0; i < LANES; i++) begin
      header_total = header_total + 18'(header_length[i]);
    end
  end

  always_comb begin
    header_bad = header_depth == 5'd0;
    header_bad = header_bad || header_depth > MAX_DEPTH;
    header_bad = header_bad || header_split >= header_depth;
    header_bad = header_bad || 32'(header_lanes) != LANES;
    header_bad = header_bad || beat_data[47:45] != 3'd0;
    header_bad = header_bad || beat_data[127:112] != 16'd0;
    for (int i = LANES; i < 4; i++) begin
      header_bad = header_bad || header_length[i] != 16'd0;
    end
  end

  // Target lane of a payload beat
  logic [LANES-1:0] target_lane;
  logic [LANES-1:0] lane_free;
  logic             target_present;
  logic             target_free;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      target_lane[i] = 32'(deal_lanes[1:0]) == i;
    end
  end

  assign lane_free = ~lane_valid | lane_ready;
  assign target_present = |(target_lane & ~lane_empty);
  assign target_free = |(target_lane & lane_free);

  // Beat acceptance
  logic lane_error_any;
  logic take;

  assign lane_error_any = |lane_error_seen;

  always_comb begin
    case (state)
      HEADER: beat_ready = !slice_open;
      DEALING: beat_ready = !lane_error_any;
      PAYLOAD: beat_ready = !lane_error_any && (!target_present || target_free);
      default: beat_ready = 1'b1;
    endcase
  end

  assign take = beat_valid && beat_ready;
  assign header_taken = take && state == HEADER;

  // Stream checks
  logic marker_error;
  logic header_error;
  logic dealing_error;
  logic length_error;
  logic beat_error;
  logic header_good;
  logic deal;

  always_comb begin
    marker_error = 1'b0;
    header_error = 1'b0;
    dealing_error = 1'b0;
    length_error = 1'b0;
    case (state)
      HEADER: begin
        marker_error = marker_bad;
        header_error = !marker_bad && header_bad;
        length_error = !marker_bad && !header_bad && beat_last != (header_total == 18'd0);
      end
      DEALING: begin
        length_error = beat_last;
      end
      PAYLOAD: begin
        dealing_error = !target_present;
        length_error = beat_last != slice_final;
      end
      default: begin
      end
    endcase
  end

  assign beat_error = take && (marker_error || header_error || dealing_error || length_error);
  assign header_good = take && state == HEADER && !beat_error;
  assign deal = take && state == PAYLOAD && !beat_error;

  // Slice and abort control
  logic lane_abort;
  logic start_abort;
  logic lane_transfer;
  logic lanes_quiet;

  assign lane_abort = lane_error_any && slice_open && !failing;
  assign start_abort = beat_error || lane_abort;
  assign lane_transfer = |(lane_valid & lane_ready);
  assign lanes_quiet = settle == 2'd0 && !(|busy) && !(|lane_valid) && !lane_error_any;
  assign close_request = slice_open && !abort && (failing || (state == HEADER && lanes_quiet));
  assign close_failed = failing;
  assign discarding = state == DISCARD;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= HEADER;
    end else if (lane_abort && (state == DEALING || state == PAYLOAD)) begin
      state <= DISCARD;
    end else if (take) begin
      case (state)
        HEADER: begin
          if (beat_error && beat_last) begin
            state <= HEADER;
          end else if (beat_error) begin
            state <= DISCARD;
          end else if (header_total != 18'd0) begin
            state <= DEALING;
          end
        end
        DEALING: begin
          if (beat_error) begin
            state <= HEADER;
          end else begin
            state <= PAYLOAD;
          end
        end
        PAYLOAD: begin
          if (beat_error && beat_last) begin
            state <= HEADER;
          end else if (beat_error) begin
            state <= DISCARD;
          end else if (slice_final) begin
            state <= HEADER;
          end else if (run_final) begin
            state <= DEALING;
          end
        end
        default: begin
          if (beat_last) begin
            state <= HEADER;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slice_open <= 1'b0;
      failing <= 1'b0;
      abort <= 1'b0;
      settle <= '0;
    end else begin
      if (start_abort || (take && state == HEADER)) begin
        slice_open <= 1'b1;
      end else if (closed) begin
        slice_open <= 1'b0;
      end

      if (start_abort) begin
        failing <= 1'b1;
      end else if (closed) begin
        failing <= 1'b0;
      end

      if (start_abort) begin
        abort <= 1'b1;
      end else if (settle == 2'd0 && !(|busy)) begin
        abort <= 1'b0;
      end

      if (start_abort || lane_transfer) begin
        settle <= SETTLE_CYCLES;
      end else if (settle != 2'd0) begin
        settle <= settle - 2'd1;
      end
    end
  end

  // Slice configuration
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_depth <= '0;
      cfg_split <= '0;
    end else if (header_good) begin
      cfg_depth <= header_depth;
      cfg_split <= header_split;
    end
  end

  // Length accounting
  always_ff @(posedge clk) begin
    if (rst) begin
      lane_final <= '0;
      lane_empty <= '1;
      slice_final <= 1'b0;
      run_final <= 1'b0;
    end else if (header_good) begin
      for (int i = 0; i < LANES; i++) begin
        lane_final[i] <= header_length[i] == 16'd1;
        lane_empty[i] <= header_length[i] == 16'd0;
      end
      slice_final <= header_total == 18'd1;
    end else if (take && state == DEALING && !beat_error) begin
      run_final <= slice_remaining == 18'd1;
    end else if (deal) begin
      for (int i = 0; i < LANES; i++) begin
        if (target_lane[i]) begin
          lane_final[i] <= lane_remaining[i] == 16'd2;
          lane_empty[i] <= lane_final[i];
        end
      end
      slice_final <= slice_remaining == 18'd2;
      run_final <= run_remaining == 7'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (header_good) begin
      lane_remaining <= header_length[LANES-1:0];
      slice_remaining <= header_total;
    end else if (take && state == DEALING) begin
      deal_lanes <= beat_data;
      run_remaining <= slice_remaining >= RUN_LENGTH ? 7'(RUN_LENGTH) : slice_remaining[6:0];
    end else if (deal) begin
      for (int i = 0; i < LANES; i++) begin
        if (target_lane[i]) begin
          lane_remaining[i] <= lane_remaining[i] - 16'd1;
        end
      end
      slice_remaining <= slice_remaining - 18'd1;
      run_remaining <= run_remaining - 7'd1;
      deal_lanes <= {2'b00, deal_lanes[127:2]};
    end
  end

  // Lane output registers
  always_ff @(posedge clk) begin
    for (int i = 0; i < LANES; i++) begin
      if (rst || start_abort) begin
        lane_valid[i] <= 1'b0;
      end else if (deal && target_lane[i]) begin
        lane_valid[i] <= 1'b1;
      end else if (lane_ready[i]) begin
        lane_valid[i] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < LANES; i++) begin
      if (deal && target_lane[i]) begin
        lane_data[i] <= beat_data;
        lane_last[i] <= lane_final[i];
      end
    end
  end

  // Lane status
  logic [6:0] lane_causes;
  logic [3:0] stream_causes;

  assign stream_causes = {length_error, dealing_error, header_error, marker_error} & {4{take}};

  always_comb begin
    lane_causes = '0;
    for (int i = 0; i < LANES; i++) begin
      if (lane_error_seen[i]) begin
        lane_causes = lane_causes | lane_cause_seen[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= '0;
      lane_error_seen <= '0;
      lane_cause_seen <= '0;
      error_causes <= '0;
      error_lanes <= '0;
      beat_discarded <= 1'b0;
    end else begin
      busy <= lane_busy;
      lane_error_seen <= lane_error;
      lane_cause_seen <= lane_error_cause;
      error_causes <= lane_causes | {3'b000, stream_causes};
      error_lanes <= lane_error_seen;
      beat_discarded <= take && (state == DISCARD || beat_error);
    end
  end

endmodule
