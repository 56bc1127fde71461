// Four-state check that the control outputs of ogd are known once both resets have acted
`timescale 1ns/1ps

module ogd_fourstate_tb;

  localparam real CLK_PERIOD_NS = 1.3;
  localparam real REG_PERIOD_NS = 10.0;
  localparam int FAILURE_LIMIT = 20;
  localparam logic [31:0] MARKER = 32'h4F47_4431;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b1;
  logic reg_rst_n = 1'b1;

  logic [127:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tlast = 1'b0;
  logic s_axis_tready;

  logic [127:0] m_axis_tdata;
  logic [15:0] m_axis_tkeep;
  logic [8:0] m_axis_tuser;
  logic m_axis_tlast;
  logic m_axis_tvalid;
  logic m_axis_tready = 1'b1;

  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;

  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  ogd dut (
    .clk(clk),
    .rst_n(rst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tkeep(m_axis_tkeep),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #(CLK_PERIOD_NS / 2.0) clk = !clk;

  initial begin
    #3.7;
    forever #(REG_PERIOD_NS / 2.0) reg_clk = !reg_clk;
  end

  // Failures
  int failures = 0;
  bit checking = 1'b0;

  function automatic void fail(string message);
    failures++;
    if (failures <= FAILURE_LIMIT)
      $display("FOURSTATE FAIL at %0.3f ns: %s", $realtime, message);
  endfunction

  // Outputs are sampled on the falling edge, half a cycle after the flops behind them.
  int null_beats = 0;

  always @(negedge clk) begin
    if (checking) begin
      if ($isunknown(s_axis_tready))
        fail($sformatf("s_axis_tready is %b", s_axis_tready));
      if ($isunknown(m_axis_tvalid))
        fail($sformatf("m_axis_tvalid is %b", m_axis_tvalid));
      if ($isunknown(m_axis_tlast))
        fail($sformatf("m_axis_tlast is %b", m_axis_tlast));
      if ($isunknown(m_axis_tkeep))
        fail($sformatf("m_axis_tkeep is %b", m_axis_tkeep));
      if ($isunknown(m_axis_tuser))
        fail($sformatf("m_axis_tuser is %b", m_axis_tuser));
      if ($isunknown(scan_out))
        fail($sformatf("scan_out is %b", scan_out));
      if (m_axis_tvalid === 1'b1 && m_axis_tready && m_axis_tlast === 1'b1 && m_axis_tkeep === 16'h0000)
        null_beats++;
    end
  end

  always @(negedge reg_clk) begin
    if (checking && $isunknown(reg_ack))
      fail($sformatf("reg_ack is %b", reg_ack));
  end

  // Stimulus
  logic [31:0] id;

  task automatic clk_cycles(int count);
    repeat (count)
      @(posedge clk);
    #(CLK_PERIOD_NS / 4.0);
  endtask

  task automatic reg_cycles(int count);
    repeat (count)
      @(posedge reg_clk);
    #(REG_PERIOD_NS / 4.0);
  endtask

  initial begin
    // Both resets fall from a known high level, so the synchronizers see an edge.
    #1.0;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;

    // Both resets have acted once two edges of each clock have passed the synchronizers and retiming.
    reg_cycles(6);
    checking = 1'b1;
    reg_cycles(4);

    // Releases at unrelated times
    clk_cycles(1);
    rst_n = 1'b1;
    clk_cycles(7);
    reg_cycles(1);
    reg_rst_n = 1'b1;
    reg_cycles(3);
    clk_cycles(100);

    // Register read of ID
    reg_req = 1'b1;
    reg_addr = 8'h00;
    while (reg_ack !== 1'b1)
      reg_cycles(1);
    id = reg_rdata;
    reg_req = 1'b0;
    while (reg_ack !== 1'b0)
      reg_cycles(1);
    if (id[31:16] !== 16'h4F47)
      fail($sformatf("ID reads %h", id));

    // Empty slice, closed by a null beat
    s_axis_tdata = '0;
    s_axis_tdata[31:0] = MARKER;
    s_axis_tdata[36:32] = 5'd1;
    s_axis_tdata[44:42] = id[2:0];
    s_axis_tlast = 1'b1;
    s_axis_tvalid = 1'b1;
    @(posedge clk);
    while (s_axis_tready !== 1'b1)
      @(posedge clk);
    #(CLK_PERIOD_NS / 4.0);
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    s_axis_tdata = '0;
    clk_cycles(200);
    if (null_beats != 1)
      fail($sformatf("%0d null beats for one empty slice", null_beats));

    if (failures == 0)
      $display("FOURSTATE PASS");
    else
      $display("FOURSTATE FAIL %0d failures", failures);
    $finish;
  end

  // Watchdog
  initial begin
    #20000;
    fail("no end after 20 us");
    $display("FOURSTATE FAIL %0d failures", failures);
    $finish;
  end

endmodule
