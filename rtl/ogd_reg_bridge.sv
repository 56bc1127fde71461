// The bridge carries register accesses from the reg_clk port to the register file in the core
// clock. A request level crosses to the core and an acknowledge level crosses back, each through
// one synchronizer, and the address, write data and read data stay still while they cross. The
// core side is reset only with the register port, so that an access completed before a core reset
// still returns its data, and it acknowledges a new access only while the core is out of reset.

module ogd_reg_bridge (
  // Register port
  input  logic        reg_clk,
  input  logic        reg_reset,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // Register file
  input  logic        clk,
  input  logic        core_side_reset,
  input  logic        core_reset,
  output logic        access,
  output logic        access_write,
  output logic [5:0]  access_word,
  output logic [31:0] access_write_data,
  input  logic [31:0] access_read_data
);

  // Port side
  logic        request_pin;
  logic        write_pin;
  logic [5:0]  word_pin;
  logic [31:0] write_data_pin;
  logic        request;
  logic        acknowledge;
  logic        acknowledge_sync;
  logic        port_idle;
  logic        done;
  logic [31:0] read_data;

  assign port_idle = !request && !reg_ack;
  assign done = request && acknowledge_sync;

  always_ff @(posedge reg_clk) begin
    if (reg_reset) begin
      request_pin <= 1'b0;
      request <= 1'b0;
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      request_pin <= reg_req;

      if (port_idle && request_pin && !acknowledge_sync) begin
        request <= 1'b1;
      end else if (done) begin
        request <= 1'b0;
      end

      if (done) begin
        reg_ack <= 1'b1;
        reg_rdata <= read_data;
      end else if (!request_pin) begin
        reg_ack <= 1'b0;
      end
    end
  end

  // The access fields are frozen while a request is out, so the core may sample them at any time.
  always_ff @(posedge reg_clk) begin
    if (port_idle) begin
      write_pin <= reg_we;
      word_pin <= reg_addr[7:2];
      write_data_pin <= reg_wdata;
    end
  end

  ogd_sync #(
    .WIDTH(1)
  ) u_acknowledge_sync (
    .clk(reg_clk),
    .rst(reg_reset),
    .d  (acknowledge),
    .q  (acknowledge_sync)
  );

  // Core side
  logic request_sync;
  logic captured;
  logic capture;

  ogd_sync #(
    .WIDTH(1)
  ) u_request_sync (
    .clk(clk),
    .rst(core_side_reset),
    .d  (request),
    .q  (request_sync)
  );

  assign capture = request_sync && !acknowledge && !captured;
  assign access = captured && !core_reset;

  always_ff @(posedge clk) begin
    if (core_side_reset) begin
      captured <= 1'b0;
      acknowledge <= 1'b0;
      read_data <= '0;
    end else begin
      if (capture) begin
        captured <= 1'b1;
      end else if (access) begin
        captured <= 1'b0;
      end

      if (access) begin
        acknowledge <= 1'b1;
        read_data <= access_read_data;
      end else if (!request_sync) begin
        acknowledge <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      access_write <= write_pin;
      access_word <= word_pin;
      access_write_data <= write_data_pin;
    end
  end

endmodule
