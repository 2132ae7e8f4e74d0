// ============================================================================
// m5_project.sv
// Template side line never reads R[59] to R[62]
// ============================================================================

module m5_project (
  input  logic [68:0][9:0] side,
  input  logic [3:0][9:0]  other,
  input  logic [1:0]       log2w,
  input  logic [1:0]       log2h,
  input  logic [5:0]       magnitude
);

  // Length of the lines as the template engine forms it from the SP shape
  logic [4:0] width4;
  logic [4:0] height4;
  logic [4:0] blocks;
  logic [6:0] length;

  assign width4  = 5'd1 << log2w;
  assign height4 = 5'd1 << log2h;
  assign blocks  = width4 + height4;
  assign length  = {blocks, 2'b00} + 7'd4;

  // The second line differs from the first in R[59] to R[62] alone, which
  // is row entries 60 to 63, the group that mutant 5 overwrites
  logic [68:0][9:0] changed;

  always_comb begin
    changed = side;
`ifdef BAD_INPUT
    changed[64] = other[0];
`else
    for (int i = 0; i < 4; i++) begin
      changed[59 + i] = other[i];
    end
`endif
  end

  logic [33:0][9:0] ext_side;
  logic [33:0][9:0] ext_changed;

  apred_project #(
    .REACH (34),
    .SIDE  (69)
  ) u_side (
    .side      (side),
    .length    (length),
    .magnitude (magnitude),
    .ext       (ext_side)
  );

  apred_project #(
    .REACH (34),
    .SIDE  (69)
  ) u_changed (
    .side      (changed),
    .length    (length),
    .magnitude (magnitude),
    .ext       (ext_changed)
  );

  always_comb begin
    assert (ext_side == ext_changed);
  end

endmodule
