// Self-checking testbench of ogd
`timescale 1ns/1ps

module ogd_tb;

  localparam int MAX_BEATS = 65536;
  localparam int MAX_POINTS = 262144;
  localparam int MAX_SLICES = 1024;
  localparam int FAILURE_LIMIT = 20;
  localparam int IDLE_LIMIT = 40000;
  localparam longint CYCLE_LIMIT = 3000000;
  localparam logic [31:0] MARKER = 32'h4F47_4431;

  // Empty slices pass every few cycles, so a longer gap shows that CTRL.enable has fallen.
  localparam int QUIET_CYCLES = 8;

  // Negative entries of the expected slice order stand for slices the bench builds itself.
  localparam int FAILED_SLICE = -1;
  localparam int EMPTY_SLICE = -2;

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CTRL = 8'h04;
  localparam logic [7:0] ADDR_STATUS = 8'h08;
  localparam logic [7:0] ADDR_ERROR = 8'h0C;
  localparam logic [7:0] ADDR_SLICES = 8'h10;
  localparam logic [7:0] ADDR_NODES = 8'h14;
  localparam logic [7:0] ADDR_POINTS = 8'h18;
  localparam logic [7:0] ADDR_DISCARDS = 8'h1C;
  localparam logic [7:0] ADDR_SCRATCH = 8'h20;

  // Clocks and resets
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b1;
  logic reg_rst_n = 1'b1;

  // Bitstream
  logic [127:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tlast = 1'b0;
  logic s_axis_tready;

  // Points
  logic [127:0] m_axis_tdata;
  logic [15:0] m_axis_tkeep;
  logic [8:0] m_axis_tuser;
  logic m_axis_tlast;
  logic m_axis_tvalid;
  logic m_axis_tready = 1'b0;

  // Register port
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;

  // Test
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

  // Run settings
  string test_name = "workload";
  string case_dir = "tests/cases";
  int seed = 1;
  real period_ns = 1.3;
  real reg_period_ns = 10.0;
  real reg_phase_ns = 3.0;
  real clk_drive_ns = 0.3;
  real reg_drive_ns = 2.5;
  int lanes = 4;

  // Every bench process samples the design 1 ps before a rising edge and drives a quarter period after it,
  // because Verilator may resume a process waiting on the edge after the design's flops have updated.
  event clk_sample;
  event reg_sample;
  longint cycle = 0;
  longint reg_cycle = 0;
  bit clocks_running = 1'b0;

  // Failures
  int failures = 0;
  bit checks_on = 1'b0;
  bit reset_acted = 1'b0;
  bit reg_checks_on = 1'b0;

  function automatic void fail(string message);
    failures++;
    if (failures <= FAILURE_LIMIT)
      $display("BENCH FAIL cycle %0d: %s", cycle, message);
  endfunction

  function automatic void finish_run();
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d failures in test %s", failures, test_name);
    $finish;
  endfunction

  // Random numbers
  function automatic int unsigned next_random(ref int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  int unsigned source_random = 32'h1234_5678;
  int unsigned sink_random = 32'h8765_4321;

  // Test case
  logic [131:0] case_beats [MAX_BEATS];
  logic [95:0] case_points [MAX_POINTS];
  logic [95:0] case_slices [MAX_SLICES];
  logic [31:0] case_counts [3];
  string case_name = "";
  int beat_total = 0;
  int point_total = 0;
  int slice_total = 0;
  int slice_first_beat [MAX_SLICES];
  int slice_beat_count [MAX_SLICES];
  int slice_point_list [MAX_SLICES][$];

  function automatic logic [7:0] slice_causes(int slice);
    return case_slices[slice][95:88];
  endfunction

  function automatic longint slice_nodes(int slice);
    return longint'(case_slices[slice][63:32]);
  endfunction

  function automatic longint slice_points(int slice);
    return longint'(case_slices[slice][31:0]);
  endfunction

  task automatic load_case(string name);
    string base;
    int first;
    int slice;
    base = {case_dir, "/", name};
    case_name = name;
    case_counts[0] = '0;
    case_counts[1] = '0;
    case_counts[2] = '0;
    $readmemh({base, ".count.hex"}, case_counts);
    beat_total = int'(case_counts[0]);
    point_total = int'(case_counts[1]);
    slice_total = int'(case_counts[2]);
    if (beat_total < 1 || beat_total > MAX_BEATS || point_total > MAX_POINTS || slice_total < 1
        || slice_total > MAX_SLICES) begin
      fail($sformatf("case %s: counts %0d beats, %0d points, %0d slices out of range", name, beat_total,
                     point_total, slice_total));
      finish_run();
    end
    $readmemh({base, ".in.hex"}, case_beats, 0, beat_total - 1);
    if (point_total > 0)
      $readmemh({base, ".out.hex"}, case_points, 0, point_total - 1);
    $readmemh({base, ".slices.hex"}, case_slices, 0, slice_total - 1);

    // Slices of the input by tlast
    slice = 0;
    first = 0;
    for (int i = 0; i < beat_total; i++) begin
      if (case_beats[i][128]) begin
        if (slice < MAX_SLICES) begin
          slice_first_beat[slice] = first;
          slice_beat_count[slice] = i + 1 - first;
        end
        slice++;
        first = i + 1;
      end
    end
    if (slice != slice_total || first != beat_total) begin
      fail($sformatf("case %s: input holds %0d slices ending in tlast and %0d beats after them, for %0d slices",
                     name, slice, beat_total - first, slice_total));
      finish_run();
    end

    // Expected points by slice
    for (int s = 0; s < MAX_SLICES; s++)
      slice_point_list[s].delete();
    for (int p = 0; p < point_total; p++) begin
      slice = int'(case_points[p][95:80]);
      if (slice >= slice_total) begin
        fail($sformatf("case %s: point %0d names slice %0d", name, p, slice));
        finish_run();
      end
      slice_point_list[slice].push_back(p);
    end
    for (int s = 0; s < slice_total; s++) begin
      if (slice_causes(s) == 0 && slice_point_list[s].size() != int'(slice_points(s))) begin
        fail($sformatf("case %s: slice %0d lists %0d points and counts %0d", name, s, slice_point_list[s].size(),
                       slice_points(s)));
        finish_run();
      end
    end
    $display("case %s: %0d beats, %0d points, %0d slices", name, beat_total, point_total, slice_total);
  endtask

  // Clocks
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", case_dir));
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_drive_ns = period_ns / 4.0;
    reg_drive_ns = reg_period_ns / 4.0;

    // The register clock phase is an odd offset that differs from run to run.
    begin
      int unsigned hash;
      hash = 32'd2166136261;
      for (int i = 0; i < test_name.len(); i++)
        hash = (hash ^ int'(test_name[i])) * 32'd16777619;
      hash = hash ^ (seed * 32'd2654435761);
      reg_phase_ns = 0.5 + real'(hash % 8000) / 1000.0 + 0.0137;
      source_random = hash | 32'h1;
      sink_random = (hash * 32'd69069) | 32'h1;
    end
    $display("test %s, seed %0d, clk %0.3f ns, reg_clk %0.3f ns at phase %0.4f ns", test_name, seed, period_ns,
             reg_period_ns, reg_phase_ns);
    clocks_running = 1'b1;

    fork
      forever begin
        #(period_ns / 2.0 - 0.001);
        cycle++;
        ->clk_sample;
        #0.001;
        clk = 1'b1;
        #(period_ns / 2.0);
        clk = 1'b0;
      end
      begin
        #(reg_phase_ns);
        forever begin
          #(reg_period_ns / 2.0 - 0.001);
          reg_cycle++;
          ->reg_sample;
          #0.001;
          reg_clk = 1'b1;
          #(reg_period_ns / 2.0);
          reg_clk = 1'b0;
        end
      end
    join_none
  end

  task automatic step();
    @(clk_sample);
    #(clk_drive_ns);
  endtask

  task automatic steps(int count);
    repeat (count)
      step();
  endtask

  task automatic reg_step();
    @(reg_sample);
    #(reg_drive_ns);
  endtask

  // Bitstream source
  logic [128:0] source_queue [$];
  bit source_pauses = 1'b0;
  bit source_flush = 1'b0;
  bit source_holding = 1'b0;
  logic [128:0] source_beat = '0;
  int source_pause_left = 0;
  longint beats_accepted = 0;
  longint beats_after_reset = 0;
  longint first_accept_cycle = -1;
  longint progress_cycle = 0;

  initial begin
    wait (clocks_running);
    step();
    forever begin
      if (source_flush) begin
        source_queue.delete();
        source_holding = 1'b0;
        source_flush = 1'b0;
      end

      if (!source_holding && source_queue.size() > 0) begin
        if (source_pause_left > 0) begin
          source_pause_left--;
        end else if (source_pauses && next_random(source_random) % 8 == 0) begin
          source_pause_left = int'(next_random(source_random) % 12);
        end else begin
          source_beat = source_queue.pop_front();
          source_holding = 1'b1;
        end
      end

      s_axis_tvalid = source_holding;
      s_axis_tdata = source_holding ? source_beat[127:0] : '0;
      s_axis_tlast = source_holding && source_beat[128];

      @(clk_sample);
      if (source_holding && s_axis_tready) begin
        if (!rst_n)
          fail("s_axis beat accepted while rst_n is low");
        source_holding = 1'b0;
        beats_accepted++;
        beats_after_reset++;
        progress_cycle = cycle;
        if (first_accept_cycle < 0)
          first_accept_cycle = cycle;
      end
      #(clk_drive_ns);
    end
  end

  task automatic send_slice(int slice);
    for (int i = 0; i < slice_beat_count[slice]; i++)
      source_queue.push_back(case_beats[slice_first_beat[slice] + i][128:0]);
  endtask

  task automatic source_wait_empty();
    while (source_queue.size() > 0 || source_holding)
      step();
  endtask

  // Point sink
  int sink_mode = 0;
  int sink_stall_left = 0;

  initial begin
    wait (clocks_running);
    step();
    forever begin
      case (sink_mode)
        0: m_axis_tready = 1'b1;
        1: begin
          if (sink_stall_left > 0) begin
            sink_stall_left--;
            m_axis_tready = 1'b0;
          end else if (next_random(sink_random) % 24 == 0) begin
            sink_stall_left = int'(next_random(sink_random) % 40);
            m_axis_tready = 1'b0;
          end else begin
            m_axis_tready = next_random(sink_random) % 4 != 0;
          end
        end
        default: m_axis_tready = 1'b0;
      endcase
      step();
    end
  end

  // Point stream checker
  int expected_slices [$];
  bit packet_open = 1'b0;
  bit packet_first = 1'b0;
  bit packet_failed = 1'b0;
  bit packet_late_close = 1'b0;
  int packet_slice = 0;
  logic [63:0] pending [256][$];
  int pending_total = 0;
  int pending_taken [256];
  int slices_closed = 0;
  int slices_since_reset = 0;
  longint points_seen = 0;
  longint points_since_reset = 0;
  longint last_point_cycle = 0;
  int core_reset_samples = 0;
  bit axis_previous_stalled = 1'b0;
  logic [127:0] previous_tdata = '0;
  logic [15:0] previous_tkeep = '0;
  logic [8:0] previous_tuser = '0;
  logic previous_tlast = 1'b0;

  function automatic string slice_label(int slice);
    if (slice == FAILED_SLICE)
      return "bench failed slice";
    if (slice == EMPTY_SLICE)
      return "bench empty slice";
    return $sformatf("%s slice %0d", case_name, slice);
  endfunction

  function automatic void open_packet();
    int slice;
    slice = expected_slices.pop_front();
    packet_open = 1'b1;
    packet_first = 1'b1;
    packet_late_close = 1'b0;
    packet_slice = slice;
    packet_failed = slice == FAILED_SLICE || (slice >= 0 && slice_causes(slice) != 0);
    for (int t = 0; t < 256; t++) begin
      pending[t].delete();
      pending_taken[t] = 0;
    end
    pending_total = 0;
    if (slice >= 0 && !packet_failed) begin
      for (int i = 0; i < slice_point_list[slice].size(); i++) begin
        int p;
        p = slice_point_list[slice][i];
        pending[case_points[p][71:64]].push_back(case_points[p][63:0]);
      end
      pending_total = slice_point_list[slice].size();
    end
  endfunction

  function automatic void close_packet();
    packet_open = 1'b0;
    slices_closed++;
    slices_since_reset++;
  endfunction

  function automatic void cut_packet();
    packet_open = 1'b0;
    for (int t = 0; t < 256; t++)
      pending[t].delete();
    pending_total = 0;
  endfunction

  function automatic void take_point(int subtree, logic [63:0] point);
    if (pending[subtree].size() == 0) begin
      fail($sformatf("%s: point %h of subtree %0d beyond its %0d expected points", slice_label(packet_slice), point,
                     subtree, pending_taken[subtree]));
      return;
    end
    if (point !== pending[subtree][0])
      fail($sformatf("%s: subtree %0d point %0d is %h, expected %h", slice_label(packet_slice), subtree,
                     pending_taken[subtree], point, pending[subtree][0]));
    void'(pending[subtree].pop_front());
    pending_taken[subtree]++;
    pending_total--;
  endfunction

  function automatic void check_point_beat();
    int subtree;
    longint points;
    subtree = int'(m_axis_tuser[7:0]);
    points = m_axis_tkeep == 16'hFFFF ? 2 : 1;
    points_seen += points;
    points_since_reset += points;
    last_point_cycle = cycle;

    if (packet_failed) begin
      if (m_axis_tlast)
        fail($sformatf("%s: failed slice closed by a point beat instead of a null beat", slice_label(packet_slice)));
      return;
    end

    if (packet_late_close) begin
      fail($sformatf("%s: point beat after the last expected point", slice_label(packet_slice)));
      return;
    end

    take_point(subtree, m_axis_tdata[63:0]);
    if (points == 2) begin
      if (pending[subtree].size() == 0 && pending_taken[subtree] > 0)
        fail($sformatf("%s: subtree %0d ends on a full beat but has an odd point count %0d",
                       slice_label(packet_slice), subtree, pending_taken[subtree]));
      else
        take_point(subtree, m_axis_tdata[127:64]);
    end else if (pending[subtree].size() != 0) begin
      fail($sformatf("%s: subtree %0d half beat with %0d points still to come", slice_label(packet_slice), subtree,
                     pending[subtree].size()));
    end

    if (m_axis_tlast) begin
      if (pending_total != 0)
        fail($sformatf("%s: tlast with %0d points still expected", slice_label(packet_slice), pending_total));
    end else if (pending_total == 0) begin
      fail($sformatf("%s: last point beat without tlast", slice_label(packet_slice)));
      packet_late_close = 1'b1;
    end
  endfunction

  function automatic void check_null_beat();
    if (!m_axis_tlast)
      fail($sformatf("%s: null beat without tlast", slice_label(packet_slice)));
    if (m_axis_tuser[7:0] != 8'h00)
      fail($sformatf("%s: null beat with subtree %0d", slice_label(packet_slice), m_axis_tuser[7:0]));
    if (!packet_failed && !packet_late_close && pending_total != 0)
      fail($sformatf("%s: closed by a null beat with %0d points missing", slice_label(packet_slice), pending_total));
    if (!packet_failed && !packet_late_close && packet_slice >= 0 && slice_points(packet_slice) != 0)
      fail($sformatf("%s: good slice with points closed by a null beat", slice_label(packet_slice)));
  endfunction

  function automatic void check_beat();
    if (!packet_open) begin
      if (expected_slices.size() == 0) begin
        fail($sformatf("point beat outside any expected slice (tkeep %h, tuser %h, tlast %b, tdata %h)",
                       m_axis_tkeep, m_axis_tuser, m_axis_tlast, m_axis_tdata));
        return;
      end
      open_packet();
    end

    if (packet_first && !m_axis_tuser[8])
      fail($sformatf("%s: tuser[8] low on the first beat", slice_label(packet_slice)));
    if (!packet_first && m_axis_tuser[8])
      fail($sformatf("%s: tuser[8] high on a later beat", slice_label(packet_slice)));
    packet_first = 1'b0;

    case (m_axis_tkeep)
      16'h0000: check_null_beat();
      16'h00FF, 16'hFFFF: check_point_beat();
      default: fail($sformatf("%s: tkeep %h", slice_label(packet_slice), m_axis_tkeep));
    endcase

    if (m_axis_tlast)
      close_packet();
  endfunction

  // Outputs mean nothing before the first reset, so checks start with it.
  always @(clk_sample) begin
    if (rst_n) begin
      core_reset_samples = 0;
    end else if (checks_on) begin
      core_reset_samples++;
      if (s_axis_tready !== 1'b0)
        fail("s_axis_tready high while rst_n is low");
    end

    // Three cycles after rst_n falls the open packet is gone.
    if (checks_on && core_reset_samples >= 4) begin
      reset_acted = 1'b1;
      if (m_axis_tvalid !== 1'b0)
        fail("m_axis_tvalid high three cycles after rst_n fell");
      if (packet_open)
        cut_packet();
    end

    // Stalled point beat holds
    if (checks_on && axis_previous_stalled && rst_n) begin
      if (m_axis_tvalid !== 1'b1)
        fail("m_axis_tvalid fell before its beat was taken");
      else if (m_axis_tdata !== previous_tdata || m_axis_tkeep !== previous_tkeep || m_axis_tuser !== previous_tuser
               || m_axis_tlast !== previous_tlast)
        fail("m_axis beat changed while it waited for tready");
    end
    axis_previous_stalled = rst_n && m_axis_tvalid === 1'b1 && !m_axis_tready;
    previous_tdata = m_axis_tdata;
    previous_tkeep = m_axis_tkeep;
    previous_tuser = m_axis_tuser;
    previous_tlast = m_axis_tlast;

    // Beats before the first reset has acted come from the power-up state, which the specification leaves open.
    if (reset_acted && core_reset_samples < 4 && m_axis_tvalid === 1'b1 && m_axis_tready) begin
      progress_cycle = cycle;
      check_beat();
    end

    if (failures > FAILURE_LIMIT)
      finish_run();
  end

  // Watchdog
  always @(clk_sample) begin
    if (cycle - progress_cycle > longint'(IDLE_LIMIT)) begin
      fail($sformatf("watchdog: no transfer for %0d cycles", IDLE_LIMIT));
      finish_run();
    end
    if (cycle > CYCLE_LIMIT) begin
      fail($sformatf("watchdog: run longer than %0d cycles", CYCLE_LIMIT));
      finish_run();
    end
  end

  // Register host
  bit reg_previous_ack = 1'b0;
  bit reg_previous_req = 1'b0;

  always @(reg_sample) begin
    if (reg_checks_on && !reg_rst_n) begin
      if (reg_ack !== 1'b0)
        fail("reg_ack high while reg_rst_n is low");
    end else if (reg_checks_on) begin
      if (reg_ack === 1'b1 && !reg_previous_ack && !reg_previous_req)
        fail("reg_ack rose without a request");
      if (reg_ack !== 1'b1 && reg_previous_ack && reg_previous_req)
        fail("reg_ack fell while reg_req was still high");
    end
    reg_previous_ack = reg_ack === 1'b1;
    reg_previous_req = reg_req;
  end

  // Access from a drive point of reg_clk, returning at one. An access that a register port reset cuts returns
  // with done low.
  task automatic reg_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit done);
    int waited;
    bit requested_in_core_reset;
    done = 1'b0;
    read_data = '0;
    waited = 0;
    requested_in_core_reset = !rst_n;
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;

    forever begin
      @(reg_sample);
      if (!reg_rst_n)
        break;
      if (reg_ack === 1'b1) begin
        if (requested_in_core_reset && !rst_n)
          fail($sformatf("access to %h acknowledged while the core is in reset", address));
        read_data = reg_rdata;
        done = 1'b1;
        progress_cycle = cycle;
        break;
      end
      if (!rst_n || core_reset_samples > 0)
        waited = 0;
      else
        waited++;
      if (waited > 200) begin
        fail($sformatf("register access to %h got no acknowledge", address));
        finish_run();
      end
      #(reg_drive_ns);
    end

    // Read data holds while acknowledged
    if (done) begin
      #(reg_drive_ns);
      reg_req = 1'b0;
      waited = 0;
      forever begin
        @(reg_sample);
        if (!reg_rst_n)
          break;
        if (reg_ack !== 1'b1)
          break;
        if (!write && reg_rdata !== read_data)
          fail($sformatf("reg_rdata of %h changed while reg_ack was high", address));
        waited++;
        if (waited > 200) begin
          fail($sformatf("reg_ack of %h stayed high", address));
          finish_run();
        end
        #(reg_drive_ns);
      end
    end
    #(reg_drive_ns);
    reg_req = 1'b0;
    reg_we = 1'b0;
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] data);
    bit done;
    reg_access(1'b0, address, '0, data, done);
    if (!done)
      fail($sformatf("read of %h was cut", address));
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    bit done;
    reg_access(1'b1, address, data, ignored, done);
    if (!done)
      fail($sformatf("write of %h was cut", address));
  endtask

  task automatic reg_expect(input logic [7:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== expected)
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, data, expected));
  endtask

  // Resets
  task automatic core_reset_assert(real phase_ns);
    @(clk_sample);
    #(0.002 + phase_ns);
    rst_n = 1'b0;
    checks_on = 1'b1;
    #0.001;
    if (s_axis_tready !== 1'b0)
      fail("s_axis_tready still high after rst_n fell");
  endtask

  // Release at a sample point, so that a beat the caller queues now is offered in the first cycle.
  task automatic core_reset_release(int hold_cycles);
    steps(hold_cycles);
    @(clk_sample);
    #0.002;
    rst_n = 1'b1;
    slices_since_reset = 0;
    points_since_reset = 0;
    beats_after_reset = 0;
  endtask

  task automatic reg_reset_assert(real phase_ns);
    @(reg_sample);
    #(0.002 + phase_ns);
    reg_rst_n = 1'b0;
    reg_checks_on = 1'b1;
    #0.001;
    if (reg_ack !== 1'b0)
      fail("reg_ack still high after reg_rst_n fell");
  endtask

  task automatic reg_reset_release(int hold_cycles);
    repeat (hold_cycles)
      reg_step();
    @(reg_sample);
    #0.002;
    reg_rst_n = 1'b1;
    #(reg_drive_ns - 0.002);
  endtask

  task automatic reset_both();
    fork
      begin
        core_reset_assert(0.3 * period_ns);
        core_reset_release(12);
        #(clk_drive_ns - 0.002);
      end
      begin
        reg_reset_assert(0.41 * reg_period_ns);
        reg_reset_release(4);
      end
    join
    reg_step();
    step();
  endtask

  // Slice checks
  task automatic wait_slices(int count);
    while (slices_closed < count)
      step();
  endtask

  task automatic check_idle(int cycles, string what);
    steps(cycles);
    if (packet_open)
      fail($sformatf("%s: %s still open", what, slice_label(packet_slice)));
    if (expected_slices.size() != 0)
      fail($sformatf("%s: %0d slices never closed", what, expected_slices.size()));
  endtask

  task automatic check_counters(int slices, longint nodes, bit check_nodes, longint discards, bit check_discards,
                                string what);
    logic [31:0] data;
    reg_expect(ADDR_SLICES, slices, {what, ", SLICES"});
    reg_expect(ADDR_POINTS, 32'(points_since_reset), {what, ", POINTS"});
    if (check_nodes)
      reg_expect(ADDR_NODES, 32'(nodes), {what, ", NODES"});
    if (check_discards)
      reg_expect(ADDR_DISCARDS, 32'(discards), {what, ", DISCARDS"});
    reg_read(ADDR_STATUS, data);
    if (data[0] !== 1'b0 || data[7:4] !== 4'h0)
      fail($sformatf("%s: STATUS %h shows work left over", what, data));
  endtask

  function automatic longint case_nodes();
    longint total;
    total = 0;
    for (int s = 0; s < slice_total; s++)
      total += slice_nodes(s);
    return total;
  endfunction

  function automatic longint case_points_total();
    longint total;
    total = 0;
    for (int s = 0; s < slice_total; s++)
      total += slice_points(s);
    return total;
  endfunction

  function automatic bit case_has_errors();
    for (int s = 0; s < slice_total; s++)
      if (slice_causes(s) != 0)
        return 1'b1;
    return 1'b0;
  endfunction

  // Bench-made beats
  function automatic logic [128:0] header_beat(int depth, int split, int lane_count);
    logic [127:0] beat;
    beat = '0;
    beat[31:0] = MARKER;
    beat[36:32] = 5'(depth);
    beat[41:37] = 5'(split);
    beat[44:42] = 3'(lane_count);
    return {1'b1, beat};
  endfunction

  // Whole case as one stream
  task automatic stream_case(string name, bit print_figure);
    int slices_before;
    longint span;
    longint nodes;
    longint rate;
    load_case(name);
    first_accept_cycle = -1;
    slices_before = slices_closed;
    for (int s = 0; s < slice_total; s++) begin
      expected_slices.push_back(s);
      send_slice(s);
    end
    wait_slices(slices_before + slice_total);
    check_idle(200, name);
    if (points_since_reset != case_points_total() && !case_has_errors())
      fail($sformatf("%s: %0d points seen, %0d expected", name, points_since_reset, case_points_total()));

    span = last_point_cycle - first_accept_cycle + 1;
    nodes = case_nodes();
    rate = span > 0 ? (1000 * nodes) / span : 0;
    $display("%s: %0d nodes and %0d points in %0d cycles, %0d nodes per 1000 cycles", name, nodes,
             points_since_reset, span, rate);
    if (print_figure)
      $display("FIGURE nodes_per_kcycle %0d", rate);
    $display("FIGURE cycles %0d", span);
  endtask

  // Tests
  task automatic run_case_test(string name, bit print_figure);
    reset_both();
    stream_case(name, print_figure);
    check_counters(slice_total, case_nodes(), 1'b1, 0, 1'b1, name);
    reg_expect(ADDR_ERROR, 32'h0, {name, ", ERROR"});
  endtask

  task automatic run_stalls();
    reset_both();
    source_pauses = 1'b1;
    sink_mode = 1;
    stream_case("mixed", 1'b0);
    sink_mode = 0;
    source_pauses = 1'b0;
    check_counters(slice_total, case_nodes(), 1'b1, 0, 1'b1, "stalls");
    reg_expect(ADDR_ERROR, 32'h0, "stalls, ERROR");
  endtask

  task automatic run_errors();
    logic [31:0] error;
    logic [31:0] status;
    logic [7:0] causes;
    bit lane_cause;
    reset_both();
    load_case("errors");
    for (int s = 0; s < slice_total; s++) begin
      expected_slices.push_back(s);
      send_slice(s);
      wait_slices(s + 1);
      causes = slice_causes(s);
      lane_cause = causes[6:4] != 3'b000;
      reg_read(ADDR_ERROR, error);
      if (error[6:0] !== causes[6:0])
        fail($sformatf("errors slice %0d: ERROR causes %b, expected %b", s, error[6:0], causes[6:0]));
      if ((error[11:8] != 4'h0) !== lane_cause)
        fail($sformatf("errors slice %0d: ERROR lanes %b with causes %b", s, error[11:8], causes));
      if (error[31:12] !== '0 || error[7] !== 1'b0)
        fail($sformatf("errors slice %0d: ERROR reserved bits set in %h", s, error));
      reg_read(ADDR_STATUS, status);
      if (status[1] !== (causes != 0))
        fail($sformatf("errors slice %0d: STATUS %h with ERROR %h", s, status, error));
      if (causes != 0) begin
        reg_write(ADDR_ERROR, 32'hFFFF_FFFF);
        reg_expect(ADDR_ERROR, 32'h0, $sformatf("errors slice %0d, ERROR after clearing", s));
        reg_read(ADDR_STATUS, status);
        if (status[1] !== 1'b0)
          fail($sformatf("errors slice %0d: STATUS %h after clearing ERROR", s, status));
      end
    end
    check_idle(200, "errors");
    reg_expect(ADDR_SLICES, slice_total, "errors, SLICES");
    reg_expect(ADDR_POINTS, 32'(points_since_reset), "errors, POINTS");
  endtask

  task automatic run_registers();
    logic [31:0] data;
    logic [31:0] patterns [4];
    logic [7:0] read_only [6];
    logic [7:0] unmapped [6];
    int slices_before;
    longint nodes_before;
    longint beats_before;
    reset_both();

    // Reset values
    reg_read(ADDR_ID, data);
    if (data[31:8] !== 24'h4F4701 || (data[7:0] != 8'd3 && data[7:0] != 8'd4))
      fail($sformatf("ID reads %h", data));
    lanes = int'(data[7:0]);
    reg_expect(ADDR_CTRL, 32'h1, "reset value of CTRL");
    reg_expect(ADDR_STATUS, 32'h0, "reset value of STATUS");
    reg_expect(ADDR_ERROR, 32'h0, "reset value of ERROR");
    reg_expect(ADDR_SLICES, 32'h0, "reset value of SLICES");
    reg_expect(ADDR_NODES, 32'h0, "reset value of NODES");
    reg_expect(ADDR_POINTS, 32'h0, "reset value of POINTS");
    reg_expect(ADDR_DISCARDS, 32'h0, "reset value of DISCARDS");
    reg_expect(ADDR_SCRATCH, 32'h0, "reset value of SCRATCH");

    // Read and write
    patterns = '{32'hFFFF_FFFF, 32'hA5A5_5A5A, 32'h5A5A_A5A5, 32'h0000_0000};
    foreach (patterns[i]) begin
      reg_write(ADDR_SCRATCH, patterns[i]);
      reg_expect(ADDR_SCRATCH, patterns[i], "SCRATCH pattern");
    end
    reg_write(ADDR_SCRATCH | 8'h3, 32'h1357_9BDF);
    reg_expect(ADDR_SCRATCH | 8'h1, 32'h1357_9BDF, "SCRATCH through address bits [1:0]");
    reg_write(ADDR_CTRL, 32'hFFFF_FFFE);
    reg_expect(ADDR_CTRL, 32'h0, "CTRL after writing FFFFFFFE");
    reg_write(ADDR_CTRL, 32'hFFFF_FFFF);
    reg_expect(ADDR_CTRL, 32'h1, "CTRL after writing FFFFFFFF");

    // Read-only and unmapped
    read_only = '{ADDR_ID, ADDR_STATUS, ADDR_SLICES, ADDR_NODES, ADDR_POINTS, ADDR_DISCARDS};
    foreach (read_only[i]) begin
      logic [31:0] previous_value;
      reg_read(read_only[i], previous_value);
      reg_write(read_only[i], ~previous_value);
      reg_expect(read_only[i], previous_value, "read-only register after a write");
    end
    unmapped = '{8'h24, 8'h28, 8'h40, 8'h80, 8'hC0, 8'hFC};
    foreach (unmapped[i]) begin
      reg_write(unmapped[i], 32'hFFFF_FFFF);
      reg_expect(unmapped[i], 32'h0, "unmapped address");
    end
    reg_expect(ADDR_SCRATCH, 32'h1357_9BDF, "SCRATCH after unmapped writes");
    reg_expect(ADDR_CTRL, 32'h1, "CTRL after unmapped writes");
    reg_expect(ADDR_ERROR, 32'h0, "ERROR after unmapped writes");

    // Counters after a slice
    load_case("small");
    if (case_has_errors())
      fail("case small holds a failed slice");
    for (int s = 0; s < slice_total; s++) begin
      expected_slices.push_back(s);
      send_slice(s);
    end
    wait_slices(slice_total);
    check_idle(100, "registers");
    check_counters(slice_total, case_nodes(), 1'b1, 0, 1'b1, "counters after small");
    reg_expect(ADDR_ERROR, 32'h0, "ERROR after small");

    // Enable holds back a header
    slices_before = slices_closed;
    nodes_before = case_nodes();
    reg_write(ADDR_CTRL, 32'h0);
    beats_before = beats_accepted;
    send_slice(0);
    steps(3000);
    if (beats_accepted != beats_before)
      fail($sformatf("%0d beats of a slice taken while CTRL.enable was 0", beats_accepted - beats_before));
    if (slices_closed != slices_before || packet_open)
      fail("slice decoded while CTRL.enable was 0");
    reg_read(ADDR_STATUS, data);
    if (data[0] !== 1'b0)
      fail($sformatf("STATUS %h shows a slice in progress while CTRL.enable is 0", data));
    expected_slices.push_back(0);
    reg_write(ADDR_CTRL, 32'h1);
    wait_slices(slices_before + 1);

    // Enable cleared in mid-slice
    slices_before = slices_closed;
    expected_slices.push_back(slice_total - 1);
    send_slice(slice_total - 1);
    while (!packet_open && slices_closed == slices_before)
      step();
    reg_write(ADDR_CTRL, 32'h0);
    wait_slices(slices_before + 1);
    beats_before = beats_accepted;
    send_slice(0);
    steps(2000);
    if (beats_accepted != beats_before)
      fail($sformatf("%0d beats of the second slice taken while CTRL.enable was 0", beats_accepted - beats_before));
    if (slices_closed != slices_before + 1 || packet_open)
      fail("second slice decoded while CTRL.enable was 0");
    expected_slices.push_back(0);
    reg_write(ADDR_CTRL, 32'h1);
    wait_slices(slices_before + 2);
    check_idle(100, "registers enable");
    nodes_before = nodes_before + slice_nodes(0) * 2 + slice_nodes(slice_total - 1);
    check_counters(slices_since_reset, nodes_before, 1'b1, 0, 1'b1, "counters after enable");

    // Enable cleared after the port took the next slice's header: that slice is in progress and finishes
    slices_before = slices_closed;
    beats_before = beats_accepted;
    expected_slices.push_back(slice_total - 1);
    expected_slices.push_back(0);
    send_slice(slice_total - 1);
    send_slice(0);
    while (beats_accepted <= beats_before + slice_beat_count[slice_total - 1] && slices_closed == slices_before)
      step();
    if (slices_closed != slices_before)
      fail("first slice closed before the port took the next header");
    reg_write(ADDR_CTRL, 32'h0);
    begin
      int polls;
      polls = 0;
      do begin
        reg_read(ADDR_STATUS, data);
        polls++;
      end while (data[0] === 1'b1 && polls < 5000);
    end
    if (slices_closed != slices_before + 2)
      fail($sformatf("STATUS %h with CTRL.enable 0 while a slice whose header was taken before the write has not closed",
                     data));
    reg_write(ADDR_CTRL, 32'h1);
    wait_slices(slices_before + 2);
    check_idle(100, "registers enable after the next header");
    nodes_before = nodes_before + slice_nodes(0) + slice_nodes(slice_total - 1);
    check_counters(slices_since_reset, nodes_before, 1'b1, 0, 1'b1, "counters after enable after the next header");

    // Busy while the sink stalls
    sink_mode = 2;
    expected_slices.push_back(0);
    send_slice(0);
    steps(600);
    reg_read(ADDR_STATUS, data);
    if (data[0] !== 1'b1)
      fail($sformatf("STATUS %h shows no slice in progress under back-pressure", data));
    sink_mode = 0;
    wait_slices(slices_before + 3);
    nodes_before += slice_nodes(0);

    // Error bits clear on writing one
    slices_before = slices_closed;
    expected_slices.push_back(FAILED_SLICE);
    source_queue.push_back(header_beat(0, 0, lanes));
    wait_slices(slices_before + 1);
    reg_expect(ADDR_ERROR, 32'h2, "ERROR after a header with depth 0");
    reg_read(ADDR_STATUS, data);
    if (data[1] !== 1'b1)
      fail($sformatf("STATUS %h misses ERROR", data));
    reg_write(ADDR_ERROR, 32'h0);
    reg_expect(ADDR_ERROR, 32'h2, "ERROR after writing 0");
    reg_write(ADDR_ERROR, 32'hFFFF_FFFD);
    reg_expect(ADDR_ERROR, 32'h2, "ERROR after writing ones to other bits");
    reg_write(ADDR_ERROR, 32'h2);
    reg_expect(ADDR_ERROR, 32'h0, "ERROR after writing one");
    reg_read(ADDR_STATUS, data);
    if (data !== 32'h0)
      fail($sformatf("STATUS %h after clearing ERROR", data));

    // Empty slice closes with a null beat
    slices_before = slices_closed;
    expected_slices.push_back(EMPTY_SLICE);
    source_queue.push_back(header_beat(1, 0, lanes));
    wait_slices(slices_before + 1);
    check_idle(100, "registers empty slice");
    reg_expect(ADDR_ERROR, 32'h0, "ERROR after an empty slice");
    check_counters(slices_since_reset, nodes_before, 1'b1, 0, 1'b0, "counters at the end");
  endtask

  task automatic run_core_reset();
    logic [31:0] data;
    logic [31:0] previous_value;
    bit done;
    string outcomes;
    reset_both();
    load_case("mixed");
    if (slice_total < 3)
      fail("case mixed needs three slices");

    // Reset in mid-slice, source restarts
    expected_slices.push_back(0);
    send_slice(0);
    while (!packet_open)
      step();
    if (pending_total < 4)
      fail("slice 0 of mixed nearly done at its first point beat");
    core_reset_assert(0.37 * period_ns);
    source_flush = 1'b1;
    expected_slices.delete();
    core_reset_release(6);
    expected_slices.push_back(1);
    send_slice(1);
    if (s_axis_tvalid !== 1'b0)
      fail("source still busy at the reset release");
    wait_slices(slices_closed + 1);
    if (slices_since_reset != 1)
      fail("slice 1 after the reset did not close first");
    expected_slices.push_back(0);
    send_slice(0);
    wait_slices(slices_closed + 1);
    check_idle(100, "core reset restart");
    check_counters(2, slice_nodes(0) + slice_nodes(1), 1'b1, 0, 1'b1, "after the first core reset");

    // Reset in mid-slice, source carries on with the slice
    begin
      longint accepted_before;
      longint discarded;
      accepted_before = beats_accepted;
      expected_slices.push_back(2);
      send_slice(2);
      while (beats_accepted < accepted_before + slice_beat_count[2] / 2)
        step();
      core_reset_assert(0.81 * period_ns);
      expected_slices.delete();
      core_reset_release(9);

      // The rest lacks the marker, so it is a failed slice of its own.
      expected_slices.push_back(FAILED_SLICE);
      source_wait_empty();
      discarded = beats_after_reset;
      if (discarded == 0)
        fail("no beat of slice 2 was left after the reset");
      expected_slices.push_back(1);
      send_slice(1);
      wait_slices(slices_closed + 2 - slices_since_reset);
      check_idle(100, "core reset carry on");
      check_counters(2, slice_nodes(1), 1'b1, discarded, 1'b1, "after the rest of a cut slice");
      reg_expect(ADDR_ERROR, 32'h1, "ERROR after the rest of a cut slice");
      reg_write(ADDR_ERROR, 32'h1);
      reg_expect(ADDR_ERROR, 32'h0, "ERROR cleared after the cut slice");
    end

    // Reset during register reads and writes
    outcomes = "";
    for (int k = 0; k < 10; k++) begin
      logic [31:0] value;
      real delay_ns;
      value = 32'hC0DE_0000 | 32'(k);
      reg_write(ADDR_SCRATCH, value);
      delay_ns = 0.3 + 5.3 * (k / 2);
      fork
        begin
          reg_access(k[0], ADDR_SCRATCH, ~value, data, done);
        end
        begin
          #(delay_ns);
          core_reset_assert(0.09 * k * period_ns);
          core_reset_release(5 + k);
          #(clk_drive_ns - 0.002);
        end
      join
      if (!done)
        fail($sformatf("access %0d across a core reset was cut", k));
      reg_step();
      reg_read(ADDR_SCRATCH, previous_value);
      if (k[0]) begin
        outcomes = {outcomes, previous_value === ~value ? " write-after" : " write-before"};
        if (previous_value !== ~value && previous_value !== 32'h0)
          fail($sformatf("write %0d across a core reset left SCRATCH %h", k, previous_value));
      end else begin
        outcomes = {outcomes, data === value ? " read-before" : " read-after"};
        if (data !== value && data !== 32'h0)
          fail($sformatf("read %0d across a core reset returned %h", k, data));
        if (previous_value !== 32'h0)
          fail($sformatf("SCRATCH %h after core reset %0d", previous_value, k));
      end
    end

    $display("core reset across register accesses:%s", outcomes);

    // Access that arrives during a reset waits for its end
    reg_write(ADDR_CTRL, 32'h0);
    core_reset_assert(0.5 * period_ns);
    reg_step();
    reg_step();
    fork
      begin
        reg_write(ADDR_SCRATCH, 32'h600D_CAFE);
        reg_read(ADDR_CTRL, data);
      end
      begin
        steps(40);
        core_reset_release(1);
        #(clk_drive_ns - 0.002);
      end
    join
    if (data !== 32'h1)
      fail($sformatf("CTRL read during a core reset returned %h", data));
    reg_expect(ADDR_SCRATCH, 32'h600D_CAFE, "SCRATCH written during a core reset");

    // Write seen to take effect just before a reset must not be carried out again after it. Empty
    // slices stream until CTRL.enable falls, and the reset follows before the acknowledge can cross.
    begin
      longint accepted_before;
      longint headers_start;
      int closed_start;
      int quiet;
      int waited;
      accepted_before = beats_accepted;
      headers_start = beats_accepted;
      closed_start = slices_closed;
      for (int i = 0; i < 200; i++) begin
        expected_slices.push_back(EMPTY_SLICE);
        source_queue.push_back(header_beat(1, 0, lanes));
      end
      while (beats_accepted == accepted_before)
        step();
      fork
        reg_write(ADDR_CTRL, 32'h0);
        begin
          quiet = 0;
          waited = 0;
          // A header taken before the write took effect starts a slice that runs to its end, so wait for it too.
          while ((quiet < QUIET_CYCLES || longint'(slices_closed - closed_start) < beats_accepted - headers_start)
                 && waited < 2000) begin
            accepted_before = beats_accepted;
            step();
            waited++;
            quiet = beats_accepted == accepted_before ? quiet + 1 : 0;
          end
          if (longint'(slices_closed - closed_start) < beats_accepted - headers_start)
            fail("a slice whose header was taken before CTRL.enable fell did not close while it was 0");
          core_reset_assert(0.2 * period_ns);
          source_flush = 1'b1;
          expected_slices.delete();
          core_reset_release(8);
        end
      join
      reg_expect(ADDR_CTRL, 32'h1, "CTRL after a reset that followed its write");
    end

    // Beat offered in the first cycle after a reset
    core_reset_assert(0.6 * period_ns);
    expected_slices.delete();
    core_reset_release(4);
    expected_slices.push_back(0);
    send_slice(0);
    wait_slices(slices_closed + 1);
    expected_slices.push_back(2);
    send_slice(2);
    wait_slices(slices_closed + 1);
    check_idle(100, "core reset end");
    check_counters(2, slice_nodes(0) + slice_nodes(2), 1'b1, 0, 1'b1, "after the last core reset");
    reg_expect(ADDR_ERROR, 32'h0, "ERROR at the end of core_reset");
  endtask

  task automatic run_reg_reset();
    logic [31:0] data;
    logic [31:0] scratch;
    logic [31:0] id;
    bit done;
    bit streaming;
    int cut;
    reset_both();
    load_case("mixed");
    reg_read(ADDR_ID, id);
    scratch = 32'h0;
    streaming = 1'b1;
    cut = 0;
    for (int s = 0; s < slice_total; s++) begin
      expected_slices.push_back(s);
      send_slice(s);
    end

    fork
      begin
        wait_slices(slice_total);
        streaming = 1'b0;
      end
      begin
        for (int k = 0; k < 6; k++) begin
          logic [31:0] value;
          bit write;
          value = 32'hBEEF_0000 | 32'(k);
          write = k[0];
          reg_write(ADDR_SCRATCH, scratch);
          reg_expect(ADDR_SCRATCH, scratch, "SCRATCH before a register port reset");

          // Reset in mid-access
          fork
            reg_access(write, ADDR_SCRATCH, value, data, done);
            begin
              repeat (1 + k % 3)
                reg_step();
              reg_reset_assert(0.07 * (k + 1) * reg_period_ns);
            end
          join
          if (!done)
            cut++;
          if (done && !write && data !== scratch)
            fail($sformatf("read of SCRATCH before a register port reset returned %h, expected %h", data, scratch));

          // Access in the first cycle after the release
          reg_reset_release(3 + k % 2);
          reg_expect(ADDR_ID, id, "ID read in the first cycle after a register port reset");
          reg_read(ADDR_SCRATCH, data);
          if (write && data !== value && data !== scratch)
            fail($sformatf("SCRATCH %h after a cut write of %h over %h", data, value, scratch));
          if (!write && data !== scratch)
            fail($sformatf("SCRATCH %h after a cut read, expected %h", data, scratch));
          scratch = 32'h1111_1111 * (k + 1);
        end
        if (!streaming)
          fail("stream ended before the register port resets were done");
        $display("register port resets: %0d of 6 accesses cut", cut);
      end
    join

    check_idle(200, "reg_reset");
    check_counters(slice_total, case_nodes(), 1'b1, 0, 1'b1, "reg_reset");
    reg_expect(ADDR_CTRL, 32'h1, "CTRL after register port resets");
    reg_expect(ADDR_ERROR, 32'h0, "ERROR after register port resets");
  endtask

  // Test sequence
  initial begin
    wait (clocks_running);
    case (test_name)
      "workload": run_case_test("workload", 1'b1);
      "unequal", "subtrees", "full_level", "deep", "dense", "small", "mixed": run_case_test(test_name, 1'b0);
      "stalls": run_stalls();
      "errors": run_errors();
      "registers": run_registers();
      "core_reset": run_core_reset();
      "reg_reset": run_reg_reset();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
