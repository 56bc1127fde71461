// Idle cycles of each lane at depth swaps and subtree starts (run r17 probe, bound beside the bench)

module r17_lane_costs (
  input logic clk,
  input logic start,
  input logic fire,
  input logic level_start
);

  int  cycle = 0;
  int  last_fire = -1;
  bit  after_start = 1'b0;
  bit  after_swap = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (start)
      after_start <= 1'b1;
    if (level_start)
      after_swap <= 1'b1;
    if (fire) begin
      if (after_start && last_fire >= 0)
        $display("lane cost start %0d", cycle - last_fire - 1);
      else if (after_swap)
        $display("lane cost swap %0d", cycle - last_fire - 1);
      else if (last_fire >= 0 && cycle - last_fire > 1)
        $display("lane cost gap %0d", cycle - last_fire - 1);
      after_start <= 1'b0;
      after_swap <= 1'b0;
      last_fire <= cycle;
    end
  end

endmodule

bind ogd_lane_ctrl r17_lane_costs u_r17_lane_costs (.*);
