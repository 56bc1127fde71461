// Registered ready/valid slice with a spare entry, so that ready comes from a flop. in_hold high
// keeps ready low in the next cycle.

module ogd_axis_skid #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_ready,
  input  logic             in_hold,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready
);

  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             accept;
  logic             out_free;
  logic             spare_next;

  assign accept = in_valid && in_ready;
  assign out_free = !out_valid || out_ready;
  assign spare_next = !out_free && (spare_valid || accept);

  // Control
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      spare_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      if (out_free) begin
        out_valid <= spare_valid || accept;
      end
      spare_valid <= spare_next;
      in_ready <= !spare_next && !in_hold;
    end
  end

  // Data
  always_ff @(posedge clk) begin
    if (out_free) begin
      out_data <= spare_valid ? spare_data : in_data;
    end
    if (accept && !out_free) begin
      spare_data <= in_data;
    end
  end

endmodule
