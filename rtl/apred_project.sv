// ============================================================================
// apred_project.sv
// Side samples projected onto the negative main indexes
// ============================================================================

module apred_project #(
  parameter int REACH = 34,
  parameter int SIDE  = 69
) (
  input  logic [SIDE-1:0][9:0]  side,
  input  logic [6:0]            length,
  input  logic [5:0]            magnitude,
  output logic [REACH-1:0][9:0] ext
);

  localparam int MAGNITUDES [16] = '{1, 2, 3, 4, 6, 8, 10, 12, 14, 16, 18, 20, 23, 26, 29, 32};

  function automatic int side_index(int t, int a);
    int inverse;
    inverse = (16384 + (a >> 1)) / a;
    return (t * inverse + 256) >> 9;
  endfunction

  // Deepest index a block with REACH rows or columns can read at this angle
  function automatic int deepest(int a);
    return (REACH * a + 31) / 32;
  endfunction

  logic [9:0] side_end;

  // Lengths stay within the side line; the clamp keeps the index provably
  // in range
  assign side_end = side[(length < 7'(SIDE)) ? length : 7'(SIDE - 1)];

  // ext[t - 1] is ref[-t]. Projections past the line end take its last
  // sample, and pairs that no block reaches are left at that value too.
  for (genvar t = 1; t <= REACH; t++) begin : g_entry
    always_comb begin
      ext[t - 1] = side_end;
      for (int m = 0; m < 16; m++) begin
        if ((magnitude == 6'(MAGNITUDES[m])) && (t <= deepest(MAGNITUDES[m]))
            && (side_index(t, MAGNITUDES[m]) < SIDE)
            && (7'(side_index(t, MAGNITUDES[m])) <= length)) begin
          ext[t - 1] = side[(side_index(t, MAGNITUDES[m]) < SIDE) ? side_index(t, MAGNITUDES[m]) : 0];
        end
      end
    end
  end

endmodule
