module vtu_cutfield (
  input  logic [151:0] key,
  input  logic [10:0]  selector,
  input  logic [5:0]   prefix,
  output logic [5:0]   cut
);

  logic [7:0]   offset;
  logic [2:0]   width;
  logic [255:0] padded;
  logic [5:0]   window;
  logic [5:0]   field;

  assign offset = selector[7:0];
  assign width = (selector[10:8] == 3'd7) ? 3'd6 : selector[10:8];

  // key bits above 151 read zero
  assign padded = {104'd0, key};
  assign window = 6'(padded >> offset);
  assign field = window & ~(6'h3f << width);

  // the prefix is the field of the first selector of a cut
  assign cut = (prefix << width) | field;

endmodule
