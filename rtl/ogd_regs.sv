// Register file and counters in the core clock domain

module ogd_regs #(
  parameter int LANES = 4
) (
  input  logic             clk,
  input  logic             rst,

  // Access from the register port bridge
  input  logic             access,
  input  logic             access_write,
  input  logic [5:0]       access_word,
  input  logic [31:0]      access_write_data,
  output logic [31:0]      access_read_data,

  // Control
  output logic             enable,

  // Status and events
  input  logic             slice_open,
  input  logic             discarding,
  input  logic [LANES-1:0] lane_busy,
  input  logic [6:0]       error_causes,
  input  logic [LANES-1:0] error_lanes,
  input  logic             slice_closed,
  input  logic [1:0]       points_sent,
  input  logic             beat_discarded,
  input  logic [LANES-1:0] node_done
);

  localparam logic [5:0] WORD_ID = 6'h00;
  localparam logic [5:0] WORD_CTRL = 6'h01;
  localparam logic [5:0] WORD_STATUS = 6'h02;
  localparam logic [5:0] WORD_ERROR = 6'h03;
  localparam logic [5:0] WORD_SLICES = 6'h04;
  localparam logic [5:0] WORD_NODES = 6'h05;
  localparam logic [5:0] WORD_POINTS = 6'h06;
  localparam logic [5:0] WORD_DISCARDS = 6'h07;
  localparam logic [5:0] WORD_SCRATCH = 6'h08;

  logic [6:0]       error_cause_bits;
  logic [LANES-1:0] error_lane_bits;
  logic [31:0]      slices;
  logic [31:0]      nodes;
  logic [31:0]      points;
  logic [31:0]      discards;
  logic [31:0]      scratch;
  logic             write;

  assign write = access && access_write;

  // Event registers
  logic             slice_event;
  logic [1:0]       point_event;
  logic             discard_event;
  logic [LANES-1:0] node_event;
  logic [2:0]       node_increment;

  always_ff @(posedge clk) begin
    if (rst) begin
      slice_event <= 1'b0;
      point_event <= '0;
      discard_event <= 1'b0;
      node_event <= '0;
    end else begin
      slice_event <= slice_closed;
      point_event <= points_sent;
      discard_event <= beat_discarded;
      node_event <= node_done;
    end
  end

  always_comb begin
    node_increment = '0;
    for (int i = 0; i < LANES; i++) begin
      node_increment = node_increment + 3'(node_event[i]);
    end
  end

  // Counters
  always_ff @(posedge clk) begin
    if (rst) begin
      slices <= '0;
      nodes <= '0;
      points <= '0;
      discards <= '0;
    end else begin
      slices <= slices + 32'(slice_event);
      nodes <= nodes + 32'(node_increment);
      points <= points + 32'(point_event);
      discards <= discards + 32'(discard_event);
    end
  end

  // Writable registers
  logic             error_write;
  logic [6:0]       cause_clear;
  logic [LANES-1:0] lane_clear;

  assign error_write = write && access_word == WORD_ERROR;
  assign cause_clear = error_write ? access_write_data[6:0] : '0;
  assign lane_clear = error_write ? access_write_data[8 +: LANES] : '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      enable <= 1'b1;
      scratch <= '0;
      error_cause_bits <= '0;
      error_lane_bits <= '0;
    end else begin
      if (write && access_word == WORD_CTRL) begin
        enable <= access_write_data[0];
      end
      if (write && access_word == WORD_SCRATCH) begin
        scratch <= access_write_data;
      end

      // A cause raised in the cycle of its clearing write stays set.
      error_cause_bits <= (error_cause_bits & ~cause_clear) | error_causes;
      error_lane_bits <= (error_lane_bits & ~lane_clear) | error_lanes;
    end
  end

  // Read data
  logic [31:0] status;
  logic [31:0] error;

  always_comb begin
    status = '0;
    status[0] = slice_open;
    status[1] = error_cause_bits != '0 || error_lane_bits != '0;
    status[2] = discarding;
    status[4 +: LANES] = lane_busy;
    error = '0;
    error[6:0] = error_cause_bits;
    error[8 +: LANES] = error_lane_bits;
  end

  always_comb begin
    case (access_word)
      WORD_ID: access_read_data = {16'h4F47, 8'h01, 8'(LANES)};
      WORD_CTRL: access_read_data = {31'd0, enable};
      WORD_STATUS: access_read_data = status;
      WORD_ERROR: access_read_data = error;
      WORD_SLICES: access_read_data = slices;
      WORD_NODES: access_read_data = nodes;
      WORD_POINTS: access_read_data = points;
      WORD_DISCARDS: access_read_data = discards;
      WORD_SCRATCH: access_read_data = scratch;
      default: access_read_data = '0;
    endcase
  end

endmodule
