// ============================================================================
// tce_job.sv
// Window starts, tap offsets and phases of one job
// ============================================================================

module tce_job (
  input  logic [2:0]             block,
  input  logic                   along,
  input  logic [3:0][7:0]        index,
  input  logic [3:0][4:0]        fraction,
  output logic [1:0][6:0]        start,
  output logic [1:0][3:0][1:0]   offset,
  output logic [1:0][3:0][4:0]   phase
);

  // A job is one 2x4 or 4x2 template block, as two 4-lane segments. When
  // the block runs along the main line each segment shares one position
  // (along); otherwise each segment holds two positions of two samples.
  // Starts are main-line indexes plus 34, the deepest projected index.
  // Index and fraction of the four positions arrive registered.

  for (genvar s = 0; s < 2; s++) begin : g_segment
    logic signed [7:0] low;
    logic signed [7:0] base;

    // Quad segments start at the lower of their two positions
    assign low  = ($signed(index[2 * s]) < $signed(index[2 * s + 1])) ? index[2 * s] : index[2 * s + 1];
    assign base = along ? $signed(index[s]) + $signed({3'b0, block, 2'b10}) : low;

    assign start[s] = 7'(base + 8'sd34);

    for (genvar p = 0; p < 4; p++) begin : g_lane
      logic [1:0] spread;

      assign spread = 2'(index[2 * s + p / 2] - low + 8'(p % 2));

      assign offset[s][p] = along ? 2'(p) : spread;
      assign phase[s][p]  = along ? fraction[s] : fraction[2 * s + p / 2];
    end
  end

endmodule
