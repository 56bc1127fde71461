// The point merge captures the point beats of every lane in a register at its own end and takes
// them round-robin onto the point stream. The newest beat is held back one step, because tlast
// must go on the last point beat of a slice and that is known only when the dispatcher reports
// that every lane is done. A failed or empty slice is closed by a null beat instead, and while
// the lanes abort every captured and held beat is dropped.

module ogd_point_merge #(
  parameter int LANES = 4
) (
  input  logic                    clk,
  input  logic                    rst,

  // Lanes
  input  logic [LANES-1:0]        lane_valid,
  input  logic [LANES-1:0][127:0] lane_data,
  input  logic [LANES-1:0]        lane_pair,
  input  logic [LANES-1:0][7:0]   lane_subtree,
  output logic [LANES-1:0]        lane_ready,

  // Slice control
  input  logic                    abort,
  input  logic                    close_request,
  input  logic                    close_failed,
  output logic                    closed,

  // Point stream
  output logic                    out_valid,
  output logic [127:0]            out_data,
  output logic [15:0]             out_keep,
  output logic [8:0]              out_user,
  output logic                    out_last,
  input  logic                    out_ready
);

  // Capture registers
  logic [LANES-1:0]        capture_valid;
  logic [LANES-1:0][127:0] capture_data;
  logic [LANES-1:0]        capture_pair;
  logic [LANES-1:0][7:0]   capture_subtree;
  logic [LANES-1:0]        grant;
  logic [LANES-1:0]        capture_next;

  assign capture_next = (capture_valid & ~grant & ~{LANES{abort}}) | (lane_valid & lane_ready);

  always_ff @(posedge clk) begin
    if (rst) begin
      capture_valid <= '0;
      lane_ready <= '0;
    end else begin
      capture_valid <= capture_next;
      lane_ready <= ~capture_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < LANES; i++) begin
      if (lane_valid[i] && lane_ready[i]) begin
        capture_data[i] <= lane_data[i];
        capture_pair[i] <= lane_pair[i];
        capture_subtree[i] <= lane_subtree[i];
      end
    end
  end

  // Round-robin choice
  logic [$clog2(LANES)-1:0] last_lane;
  logic [LANES-1:0]         after_last;
  logic [LANES-1:0]         candidates;
  logic [LANES-1:0]         first_candidate;
  logic                     hold_valid;
  logic                     advance;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      after_last[i] = i > 32'(last_lane);
    end
  end

  assign advance = !abort && (!hold_valid || out_ready);
  assign candidates = (|(capture_valid & after_last)) ? capture_valid & after_last : capture_valid;
  assign first_candidate = candidates & (~candidates + 1'b1);
  assign grant = advance ? first_candidate : '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      last_lane <= '0;
    end else begin
      for (int i = 0; i < LANES; i++) begin
        if (grant[i]) begin
          last_lane <= $bits(last_lane)'(i);
        end
      end
    end
  end

  // Granted beat
  logic [127:0] grant_data;
  logic         grant_pair;
  logic [7:0]   grant_subtree;

  always_comb begin
    grant_data = '0;
    grant_pair = 1'b0;
    grant_subtree = '0;
    for (int i = 0; i < LANES; i++) begin
      if (grant[i]) begin
        grant_data = grant_data | capture_data[i];
        grant_pair = grant_pair | capture_pair[i];
        grant_subtree = grant_subtree | capture_subtree[i];
      end
    end
  end

  // Held beat
  logic [127:0] hold_data;
  logic         hold_pair;
  logic [7:0]   hold_subtree;
  logic         first_pending;
  logic         push_hold;
  logic         null_close;

  assign closed = close_request && out_ready && !(|capture_valid);
  assign push_hold = hold_valid && (|grant);
  assign null_close = close_failed || !hold_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_valid <= 1'b0;
      first_pending <= 1'b1;
    end else begin
      if (abort || closed) begin
        hold_valid <= 1'b0;
      end else if (|grant) begin
        hold_valid <= 1'b1;
      end

      if (closed) begin
        first_pending <= 1'b1;
      end else if (push_hold) begin
        first_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (|grant) begin
      hold_data <= grant_data;
      hold_pair <= grant_pair;
      hold_subtree <= grant_subtree;
    end
  end

  // Beat to the output slice
  logic send_hold;

  assign send_hold = push_hold || (closed && !null_close);
  assign out_valid = push_hold || closed;
  assign out_last = closed;
  assign out_data = hold_data;
  assign out_user[8] = first_pending;
  assign out_user[7:0] = send_hold ? hold_subtree : '0;

  always_comb begin
    if (!send_hold) begin
      out_keep = 16'h0000;
    end else if (hold_pair) begin
      out_keep = 16'hFFFF;
    end else begin
      out_keep = 16'h00FF;
    end
  end

endmodule
