// Measurement probe of run r17, not part of the block or its bench: bound into every lane's control, it prints
// the idle cycles of a lane between bins at a depth swap, across a subtree start, and inside a depth. It is
// compiled with the bench of the sign-off command's bench check, with this file added to the sources, and run
// with +test=workload and +test=subtrees; the run record gives the counts.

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
