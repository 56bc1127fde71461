// Child generation of a lane. Each decoded bin fills a slot with its child's coordinates, and in
// the next cycle a set bin writes the child to the next-level node FIFO, or sends it to the point
// FIFO at the last depth. The two node FIFOs swap roles at every depth, and the child generator is
// the only writer, so a write never waits.

module ogd_child_gen (
  input  logic        clk,
  input  logic        reset,
  input  logic        level_start,
  input  logic        last_depth,
  input  logic        write_select,
  input  logic        fire,
  input  logic [2:0]  fire_bin,
  input  logic [62:0] decode_node,
  input  logic        decode_new_block,
  input  logic        bin_value,
  input  logic        pop,
  input  logic        pop_select,
  input  logic [7:0]  pop_address,
  output logic [62:0] pop_data,
  output logic        slot_valid,
  output logic        slot_child,
  output logic [5:0]  slot_cell,
  output logic [6:0]  slot_block,
  output logic        slot_new_block,
  output logic        map_slot,
  output logic [8:0]  child_count,
  output logic        level_error,
  output logic        point_valid,
  output logic [62:0] point_data
);

  logic [62:0] child;
  logic        child_write;
  logic        read_select;
  logic        fifo_a_ce;
  logic        fifo_a_we;
  logic [7:0]  fifo_a_address;
  logic [63:0] fifo_a_data;
  logic        fifo_b_ce;
  logic        fifo_b_we;
  logic [7:0]  fifo_b_address;
  logic [63:0] fifo_b_data;
  logic        unused_top_bit;

  // slot of the bin decoded this cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      slot_valid <= 1'b0;
    end else begin
      slot_valid <= fire;
    end
  end

  always_ff @(posedge clk) begin
    if (fire) begin
      child <= {21'({decode_node[62:42], fire_bin[2]}), 21'({decode_node[41:21], fire_bin[1]}),
                21'({decode_node[20:0], fire_bin[0]})};
      slot_cell <= {decode_node[42], decode_node[21], decode_node[0], fire_bin};
      slot_block <= {decode_node[44:43], decode_node[23:22], decode_node[3:1]};
      slot_new_block <= decode_new_block && fire_bin == 3'd0;
    end
  end

  assign slot_child = slot_valid && bin_value;
  assign map_slot = slot_valid && !last_depth;

  // next-level FIFO, at most 256 nodes a depth
  assign child_write = slot_child && !last_depth && !child_count[8];
  assign level_error = slot_child && !last_depth && child_count[8];

  always_ff @(posedge clk) begin
    if (reset || level_start) begin
      child_count <= '0;
    end else if (child_write) begin
      child_count <= child_count + 9'd1;
    end
  end

  assign point_valid = slot_child && last_depth;
  assign point_data = child;

  // FIFO A and B, one read for pops and the other written with children
  assign fifo_a_we = child_write && !write_select;
  assign fifo_a_ce = fifo_a_we || (pop && !pop_select);
  assign fifo_a_address = fifo_a_we ? child_count[7:0] : pop_address;
  assign fifo_b_we = child_write && write_select;
  assign fifo_b_ce = fifo_b_we || (pop && pop_select);
  assign fifo_b_address = fifo_b_we ? child_count[7:0] : pop_address;

  ogd_sram_256x64 u_fifo_a (
    .clk  (clk),
    .ce   (fifo_a_ce),
    .we   (fifo_a_we),
    .addr (fifo_a_address),
    .wdata({1'b0, child}),
    .rdata(fifo_a_data)
  );

  ogd_sram_256x64 u_fifo_b (
    .clk  (clk),
    .ce   (fifo_b_ce),
    .we   (fifo_b_we),
    .addr (fifo_b_address),
    .wdata({1'b0, child}),
    .rdata(fifo_b_data)
  );

  always_ff @(posedge clk) begin
    if (pop) begin
      read_select <= pop_select;
    end
  end

  assign {unused_top_bit, pop_data} = read_select ? fifo_b_data : fifo_a_data;

endmodule
