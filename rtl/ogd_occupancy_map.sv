// Occupancy map of a lane, one SRAM of 4x4x4 blocks in two halves by depth parity. A node in
// setup reads its own block and, on each axis where a face neighbor lies in the next block, that
// block too, and the neighbor bits are picked from each word as it returns. Children are gathered
// a block at a time and each block is written as one whole word, with priority over the reads.

module ogd_occupancy_map (
  input  logic        clk,
  input  logic        reset,
  input  logic        clear_all,
  input  logic        level_clear,
  input  logic        parity,
  input  logic [20:0] coordinate_max,
  input  logic        lookup_start,
  input  logic [62:0] node,
  output logic        lookup_done,
  output logic [5:0]  neighbors,
  input  logic        slot_valid,
  input  logic        slot_child,
  input  logic [5:0]  slot_cell,
  input  logic [6:0]  slot_block,
  input  logic        slot_new_block,
  input  logic        level_flush
);

  localparam logic [1:0] READ_OWN = 2'd0;
  localparam logic [1:0] READ_X = 2'd1;
  localparam logic [1:0] READ_Y = 2'd2;
  localparam logic [1:0] READ_Z = 2'd3;

  logic [20:0]  x;
  logic [20:0]  y;
  logic [20:0]  z;
  logic [1:0]   x_cell;
  logic [1:0]   y_cell;
  logic [1:0]   z_cell;
  logic         x_minus;
  logic         x_plus;
  logic         y_minus;
  logic         y_plus;
  logic         z_minus;
  logic         z_plus;
  logic [3:0]   needed;
  logic [3:0]   issued;
  logic [3:0]   pending;
  logic         lookup_active;
  logic [1:0]   read_kind;
  logic [6:0]   read_address;
  logic         read_now;
  logic         read_returning;
  logic [1:0]   returning_kind;
  logic         returning_valid;

  logic [255:0] word_valid;
  logic [63:0]  gather_word;
  logic [6:0]   gather_address;
  logic         gather_full;
  logic [63:0]  child_bit;
  logic         write_now;

  logic         ram_ce;
  logic [7:0]   ram_address;
  logic [63:0]  ram_data;
  logic [63:0]  word;
  logic [3:0]   x_row;
  logic [3:0]   y_row;
  logic [3:0]   z_row;

  assign x = node[20:0];
  assign y = node[41:21];
  assign z = node[62:42];
  assign x_cell = x[1:0];
  assign y_cell = y[1:0];
  assign z_cell = z[1:0];

  // neighbor blocks inside the depth's range
  assign x_minus = x_cell == 2'd0 && x != 21'd0;
  assign x_plus = x_cell == 2'd3 && x != coordinate_max;
  assign y_minus = y_cell == 2'd0 && y != 21'd0;
  assign y_plus = y_cell == 2'd3 && y != coordinate_max;
  assign z_minus = z_cell == 2'd0 && z != 21'd0;
  assign z_plus = z_cell == 2'd3 && z != coordinate_max;
  assign needed = {z_minus || z_plus, y_minus || y_plus, x_minus || x_plus, 1'b1};
  assign pending = lookup_active ? needed & ~issued : 4'd0;

  // read schedule, own block first
  always_comb begin
    read_kind = READ_OWN;
    read_address = {z[3:2], y[3:2], x[4:2]};
    if (pending[0]) begin
      read_kind = READ_OWN;
    end else if (pending[1]) begin
      read_kind = READ_X;
      read_address[2:0] = x_minus ? x[4:2] - 3'd1 : x[4:2] + 3'd1;
    end else if (pending[2]) begin
      read_kind = READ_Y;
      read_address[4:3] = y_minus ? y[3:2] - 2'd1 : y[3:2] + 2'd1;
    end else begin
      read_kind = READ_Z;
      read_address[6:5] = z_minus ? z[3:2] - 2'd1 : z[3:2] + 2'd1;
    end
  end

  assign read_now = pending != 4'd0 && !write_now;
  assign lookup_done = lookup_active && pending == 4'd0 && !read_returning;

  always_ff @(posedge clk) begin
    if (reset || clear_all) begin
      lookup_active <= 1'b0;
      issued <= '0;
      read_returning <= 1'b0;
    end else begin
      if (lookup_start) begin
        lookup_active <= 1'b1;
        issued <= '0;
      end else if (lookup_done) begin
        lookup_active <= 1'b0;
      end else if (read_now) begin
        issued[read_kind] <= 1'b1;
      end
      read_returning <= read_now;
    end
  end

  always_ff @(posedge clk) begin
    if (read_now) begin
      returning_kind <= read_kind;
      returning_valid <= word_valid[{parity, read_address}];
    end
  end

  // neighbor bits from each returning word
  assign word = returning_valid ? ram_data : 64'd0;

  for (genvar k = 0; k < 4; k++) begin : gen_row
    localparam logic [1:0] STEP = 2'(k);
    assign x_row[k] = word[{z[1], y[1], STEP[1], z[0], y[0], STEP[0]}];
    assign y_row[k] = word[{z[1], STEP[1], x[1], z[0], STEP[0], x[0]}];
    assign z_row[k] = word[{STEP[1], y[1], x[1], STEP[0], y[0], x[0]}];
  end

  always_ff @(posedge clk) begin
    if (reset || clear_all || lookup_start) begin
      neighbors <= '0;
    end else if (read_returning) begin
      case (returning_kind)
        READ_OWN: begin
          if (x_cell != 2'd0) begin
            neighbors[0] <= x_row[x_cell - 2'd1];
          end
          if (x_cell != 2'd3) begin
            neighbors[1] <= x_row[x_cell + 2'd1];
          end
          if (y_cell != 2'd0) begin
            neighbors[2] <= y_row[y_cell - 2'd1];
          end
          if (y_cell != 2'd3) begin
            neighbors[3] <= y_row[y_cell + 2'd1];
          end
          if (z_cell != 2'd0) begin
            neighbors[4] <= z_row[z_cell - 2'd1];
          end
          if (z_cell != 2'd3) begin
            neighbors[5] <= z_row[z_cell + 2'd1];
          end
        end
        READ_X: begin
          if (x_minus) begin
            neighbors[0] <= x_row[3];
          end else begin
            neighbors[1] <= x_row[0];
          end
        end
        READ_Y: begin
          if (y_minus) begin
            neighbors[2] <= y_row[3];
          end else begin
            neighbors[3] <= y_row[0];
          end
        end
        default: begin
          if (z_minus) begin
            neighbors[4] <= z_row[3];
          end else begin
            neighbors[5] <= z_row[0];
          end
        end
      endcase
    end
  end

  // children gathered by block
  assign child_bit = slot_child ? 64'd1 << slot_cell : 64'd0;
  assign write_now = gather_full && ((slot_valid && slot_new_block) || level_flush);

  always_ff @(posedge clk) begin
    if (reset || clear_all || level_flush) begin
      gather_full <= 1'b0;
    end else if (slot_valid) begin
      gather_full <= slot_child || (gather_full && !slot_new_block);
    end
  end

  always_ff @(posedge clk) begin
    if (slot_valid) begin
      if (slot_new_block) begin
        gather_word <= child_bit;
        gather_address <= slot_block;
      end else begin
        gather_word <= gather_word | child_bit;
      end
    end
  end

  // valid flags, one half cleared as each depth begins
  for (genvar k = 0; k < 256; k++) begin : gen_valid
    localparam logic [7:0] ADDRESS = 8'(k);
    always_ff @(posedge clk) begin
      if (reset || clear_all || (level_clear && ADDRESS[7] == parity)) begin
        word_valid[k] <= 1'b0;
      end else if (write_now && ram_address == ADDRESS) begin
        word_valid[k] <= 1'b1;
      end
    end
  end

  assign ram_ce = write_now || read_now;
  assign ram_address = write_now ? {!parity, gather_address} : {parity, read_address};

  ogd_sram_256x64 u_map (
    .clk  (clk),
    .ce   (ram_ce),
    .we   (write_now),
    .addr (ram_address),
    .wdata(gather_word),
    .rdata(ram_data)
  );

endmodule
