// Context index of one bin from the six face neighbors of its node

module ogd_context (
  input  logic [5:0] neighbors,
  input  logic [2:0] bin,
  output logic [6:0] context_index
);

  logic [2:0] facing;
  logic [2:0] planar;
  logic [2:0] agreeing;
  logic [1:0] count;
  logic [1:0] agree;

  // neighbors on the faces the child touches
  assign facing[0] = bin[0] ? neighbors[1] : neighbors[0];
  assign facing[1] = bin[1] ? neighbors[3] : neighbors[2];
  assign facing[2] = bin[2] ? neighbors[5] : neighbors[4];

  // planar context per axis
  assign planar[0] = neighbors[0] ^ neighbors[1];
  assign planar[1] = neighbors[2] ^ neighbors[3];
  assign planar[2] = neighbors[4] ^ neighbors[5];
  assign agreeing[0] = planar[0] & (bin[0] == neighbors[1]);
  assign agreeing[1] = planar[1] & (bin[1] == neighbors[3]);
  assign agreeing[2] = planar[2] & (bin[2] == neighbors[5]);

  assign count = 2'(facing[0]) + 2'(facing[1]) + 2'(facing[2]);
  assign agree = 2'(agreeing[0]) + 2'(agreeing[1]) + 2'(agreeing[2]);

  assign context_index = {bin, count, agree};

endmodule
