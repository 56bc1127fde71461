// Binary arithmetic decoder of a lane, with its 256 adaptive contexts in flops.
// The states of the next bin's two candidate contexts (prior flag 0 and 1) and their LPS ranges
// are read into registers a cycle ahead, so the bin loop holds only the range split, the offset
// compare, the candidate select and the renormalization. A state update is written back a cycle
// after its bin, which needs no bypass because consecutive bins never share a context.

module ogd_bin_decoder (
  input  logic       clk,
  input  logic       reset,
  input  logic       start,
  input  logic       run,
  input  logic       hold,
  input  logic       context_valid,
  input  logic [6:0] context_index,
  input  logic       byte_valid,
  input  logic [7:0] byte_data,
  input  logic       byte_pad,
  output logic       byte_take,
  output logic [4:0] window_count,
  output logic       load,
  output logic       fire,
  output logic [2:0] fire_bin,
  output logic       candidate_valid,
  output logic       bin_value,
  output logic       overrun
);

  // ITU-T H.264 Table 9-44 from state 0 down, each row {range 3, range 2, range 1, range 0}, so the
  // row of a state lies at the complement of the state
  localparam logic [2047:0] RANGE_LPS = {
    {8'd240, 8'd208, 8'd176, 8'd128},
    {8'd227, 8'd197, 8'd167, 8'd128},
    {8'd216, 8'd187, 8'd158, 8'd128},
    {8'd205, 8'd178, 8'd150, 8'd123},
    {8'd195, 8'd169, 8'd142, 8'd116},
    {8'd185, 8'd160, 8'd135, 8'd111},
    {8'd175, 8'd152, 8'd128, 8'd105},
    {8'd166, 8'd144, 8'd122, 8'd100},
    {8'd158, 8'd137, 8'd116, 8'd95},
    {8'd150, 8'd130, 8'd110, 8'd90},
    {8'd142, 8'd123, 8'd104, 8'd85},
    {8'd135, 8'd117, 8'd99, 8'd81},
    {8'd128, 8'd111, 8'd94, 8'd77},
    {8'd122, 8'd105, 8'd89, 8'd73},
    {8'd116, 8'd100, 8'd85, 8'd69},
    {8'd110, 8'd95, 8'd80, 8'd66},
    {8'd104, 8'd90, 8'd76, 8'd62},
    {8'd99, 8'd86, 8'd72, 8'd59},
    {8'd94, 8'd81, 8'd69, 8'd56},
    {8'd89, 8'd77, 8'd65, 8'd53},
    {8'd85, 8'd73, 8'd62, 8'd51},
    {8'd80, 8'd69, 8'd59, 8'd48},
    {8'd76, 8'd66, 8'd56, 8'd46},
    {8'd72, 8'd63, 8'd53, 8'd43},
    {8'd69, 8'd59, 8'd50, 8'd41},
    {8'd65, 8'd56, 8'd48, 8'd39},
    {8'd62, 8'd54, 8'd45, 8'd37},
    {8'd59, 8'd51, 8'd43, 8'd35},
    {8'd56, 8'd48, 8'd41, 8'd33},
    {8'd53, 8'd46, 8'd39, 8'd32},
    {8'd50, 8'd43, 8'd37, 8'd30},
    {8'd48, 8'd41, 8'd35, 8'd29},
    {8'd45, 8'd39, 8'd33, 8'd27},
    {8'd43, 8'd37, 8'd31, 8'd26},
    {8'd41, 8'd35, 8'd30, 8'd24},
    {8'd39, 8'd33, 8'd28, 8'd23},
    {8'd37, 8'd32, 8'd27, 8'd22},
    {8'd35, 8'd30, 8'd26, 8'd21},
    {8'd33, 8'd29, 8'd24, 8'd20},
    {8'd31, 8'd27, 8'd23, 8'd19},
    {8'd30, 8'd26, 8'd22, 8'd18},
    {8'd28, 8'd25, 8'd21, 8'd17},
    {8'd27, 8'd23, 8'd20, 8'd16},
    {8'd25, 8'd22, 8'd19, 8'd15},
    {8'd24, 8'd21, 8'd18, 8'd14},
    {8'd23, 8'd20, 8'd17, 8'd14},
    {8'd22, 8'd19, 8'd16, 8'd13},
    {8'd21, 8'd18, 8'd15, 8'd12},
    {8'd20, 8'd17, 8'd14, 8'd12},
    {8'd19, 8'd16, 8'd14, 8'd11},
    {8'd18, 8'd15, 8'd13, 8'd11},
    {8'd17, 8'd15, 8'd12, 8'd10},
    {8'd16, 8'd14, 8'd12, 8'd10},
    {8'd15, 8'd13, 8'd11, 8'd9},
    {8'd14, 8'd12, 8'd11, 8'd9},
    {8'd14, 8'd12, 8'd10, 8'd8},
    {8'd13, 8'd11, 8'd9, 8'd8},
    {8'd12, 8'd11, 8'd9, 8'd7},
    {8'd12, 8'd10, 8'd9, 8'd7},
    {8'd11, 8'd10, 8'd8, 8'd7},
    {8'd11, 8'd9, 8'd8, 8'd6},
    {8'd10, 8'd9, 8'd7, 8'd6},
    {8'd9, 8'd8, 8'd7, 8'd6},
    {8'd2, 8'd2, 8'd2, 8'd2}
  };

  // ITU-T H.264 Table 9-45, transIdxLPS from state 0 down
  localparam logic [383:0] NEXT_STATE_LPS = {
    6'd0, 6'd0, 6'd1, 6'd2, 6'd2, 6'd4, 6'd4, 6'd5, 6'd6, 6'd7, 6'd8, 6'd9, 6'd9, 6'd11, 6'd11, 6'd12,
    6'd13, 6'd13, 6'd15, 6'd15, 6'd16, 6'd16, 6'd18, 6'd18, 6'd19, 6'd19, 6'd21, 6'd21, 6'd22, 6'd22, 6'd23, 6'd24,
    6'd24, 6'd25, 6'd26, 6'd26, 6'd27, 6'd27, 6'd28, 6'd29, 6'd29, 6'd30, 6'd30, 6'd30, 6'd31, 6'd32, 6'd32, 6'd33,
    6'd33, 6'd33, 6'd34, 6'd34, 6'd35, 6'd35, 6'd35, 6'd36, 6'd36, 6'd36, 6'd37, 6'd37, 6'd37, 6'd38, 6'd38, 6'd63
  };

  logic [255:0][6:0] context_state;
  logic              context_clear;
  logic [6:0]        store_state;
  logic              writeback_valid;
  logic [7:0]        writeback_index;
  logic [6:0]        writeback_state;

  logic [6:0]        pair_low;
  logic [6:0]        pair_high;
  logic [5:0]        row_low;
  logic [5:0]        row_high;
  logic [6:0]        candidate_context;
  logic [1:0][5:0]   candidate_state;
  logic [1:0]        candidate_mps;
  logic [1:0][31:0]  candidate_ranges;

  logic [15:0]       window;
  logic [4:0]        payload_count;
  logic              init_pending;
  logic [8:0]        range;
  logic [8:0]        offset;
  logic              prior;

  logic [7:0]        byte_reversed;
  logic [15:0]       filled;
  logic [4:0]        available;
  logic [4:0]        payload_available;
  logic              init_now;

  logic [5:0]        bin_state;
  logic              bin_mps;
  logic [31:0]       bin_ranges;
  logic [7:0]        range_lps;
  logic [8:0]        range_mps;
  logic [9:0]        difference;
  logic              is_lps;
  logic              bin;

  logic              lps_high;
  logic [3:1]        lps_nibble;
  logic              lps_pair_high;
  logic              lps_pair_top;
  logic [2:0]        lps_shift;
  logic              mps_shift;
  logic [2:0]        shift;
  logic [14:0]       lps_stream;
  logic [8:0]        offset_lps;
  logic [8:0]        offset_mps;
  logic [8:0]        range_lps_next;
  logic [8:0]        range_mps_next;
  logic [15:0]       window_lps;
  logic [15:0]       window_mps;
  logic [5:0]        state_row;
  logic [5:0]        state_lps;
  logic [5:0]        state_mps;

  // Context states. The clear at a subtree start goes through the write port, so each state flop
  // needs only a load enable.
  assign context_clear = reset || start;
  assign store_state = context_clear ? 7'd0 : writeback_state;

  for (genvar k = 0; k < 256; k++) begin : gen_context
    always_ff @(posedge clk) begin
      if (context_clear || (writeback_valid && writeback_index == 8'(k))) begin
        context_state[k] <= store_state;
      end
    end
  end

  // candidates of the next bin
  assign load = run && context_valid && (!candidate_valid || fire);

  // one-hot read of the candidate pair, cheaper than a mux tree without a mux cell
  always_comb begin
    pair_low = '0;
    pair_high = '0;
    for (int k = 0; k < 128; k++) begin
      pair_low = pair_low | (context_state[2 * k] & {7{context_index == 7'(k)}});
      pair_high = pair_high | (context_state[2 * k + 1] & {7{context_index == 7'(k)}});
    end
  end

  assign row_low = ~pair_low[5:0];
  assign row_high = ~pair_high[5:0];

  always_ff @(posedge clk) begin
    if (reset || start) begin
      candidate_valid <= 1'b0;
    end else if (load) begin
      candidate_valid <= 1'b1;
    end else if (fire) begin
      candidate_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      candidate_context <= context_index;
      candidate_state[0] <= pair_low[5:0];
      candidate_state[1] <= pair_high[5:0];
      candidate_mps[0] <= pair_low[6];
      candidate_mps[1] <= pair_high[6];
      candidate_ranges[0] <= RANGE_LPS[32 * row_low +: 32];
      candidate_ranges[1] <= RANGE_LPS[32 * row_high +: 32];
    end
  end

  assign fire_bin = candidate_context[6:4];

  // bit window refill
  assign byte_take = run && byte_valid && window_count <= 5'd8;
  assign byte_reversed = {byte_data[0], byte_data[1], byte_data[2], byte_data[3],
                          byte_data[4], byte_data[5], byte_data[6], byte_data[7]};
  assign filled = byte_take ? (window | ({byte_reversed, 8'd0} >> window_count)) : window;
  assign available = byte_take ? window_count + 5'd8 : window_count;
  assign payload_available = (byte_take && !byte_pad) ? payload_count + 5'd8 : payload_count;

  assign init_now = run && init_pending && window_count >= 5'd9;
  assign fire = run && candidate_valid && !init_pending && available >= 5'd6 && !hold;

  // range split and compare
  assign bin_state = candidate_state[prior];
  assign bin_mps = candidate_mps[prior];
  assign bin_ranges = candidate_ranges[prior];
  assign range_lps = bin_ranges[8 * range[7:6] +: 8];
  assign range_mps = range - 9'(range_lps);
  assign difference = {1'b0, offset} - {1'b0, range_mps};
  assign is_lps = !difference[9];
  assign bin = bin_mps ^ is_lps;

  // doublings that bring the LPS range to 256 or more, with the range at least 6
  assign lps_high = |range_lps[7:4];
  assign lps_nibble = lps_high ? range_lps[7:5] : range_lps[3:1];
  assign lps_pair_high = |lps_nibble[3:2];
  assign lps_pair_top = lps_pair_high ? lps_nibble[3] : lps_nibble[1];
  assign lps_shift = {!lps_high, !lps_pair_high, !lps_pair_top} + 3'd1;
  assign mps_shift = !range_mps[8];
  assign shift = is_lps ? lps_shift : {2'b00, mps_shift};

  // renormalization
  assign lps_stream = {difference[8:0], filled[15:10]};
  assign offset_lps = 9'(lps_stream >> (3'd6 - lps_shift));
  assign offset_mps = mps_shift ? {offset[7:0], filled[15]} : offset;
  assign range_lps_next = 9'(range_lps) << lps_shift;
  assign range_mps_next = mps_shift ? {range_mps[7:0], 1'b0} : range_mps;
  assign window_lps = filled << lps_shift;
  assign window_mps = mps_shift ? {filled[14:0], 1'b0} : filled;

  always_ff @(posedge clk) begin
    if (reset || start) begin
      window <= '0;
      window_count <= '0;
      payload_count <= '0;
      init_pending <= 1'b1;
      range <= 9'd510;
      offset <= '0;
      prior <= 1'b0;
    end else if (fire) begin
      window <= is_lps ? window_lps : window_mps;
      window_count <= available - 5'(shift);
      payload_count <= payload_available - 5'(shift);
      range <= is_lps ? range_lps_next : range_mps_next;
      offset <= is_lps ? offset_lps : offset_mps;
      prior <= (prior || bin) && fire_bin != 3'd7;
    end else if (init_now) begin
      window <= {window[6:0], 9'd0};
      window_count <= window_count - 5'd9;
      payload_count <= payload_count - 5'd9;
      init_pending <= 1'b0;
      offset <= window[15:7];
    end else if (byte_take) begin
      window <= filled;
      window_count <= available;
      payload_count <= payload_available;
    end
  end

  assign overrun = (fire && 5'(shift) > payload_available) || (init_now && payload_count < 5'd9);

  // state update, written back a cycle later
  assign state_row = ~bin_state;
  assign state_lps = NEXT_STATE_LPS[6 * state_row +: 6];
  assign state_mps = bin_state + 6'(bin_state != 6'd62);

  always_ff @(posedge clk) begin
    if (reset || start) begin
      writeback_valid <= 1'b0;
    end else begin
      writeback_valid <= fire;
    end
  end

  always_ff @(posedge clk) begin
    if (fire) begin
      writeback_index <= {candidate_context, prior};
      writeback_state <= {bin_mps ^ (is_lps && bin_state == 6'd0), is_lps ? state_lps : state_mps};
      bin_value <= bin;
    end
  end

endmodule
