// Reset synchronizer, asserted at once and released on the second clock edge

module ogd_reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic [1:0] stages;

  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      stages <= '0;
    end else begin
      stages <= {stages[0], 1'b1};
    end
  end

  // Scan controls the reset from the pin, so the synchronizer is bypassed in test mode.
  assign rst_sync_n = test_mode ? rst_async_n : stages[1];

endmodule
