// ============================================================================
// apred_window.sv
// Window of consecutive reference samples
// ============================================================================

module apred_window #(
  parameter int ENTRIES    = 40,
  parameter int WIDTH      = 7,
  parameter int INDEX_BITS = 6
) (
  input  logic [ENTRIES-1:0][9:0]  line,
  input  logic [INDEX_BITS-1:0]    start,
  output logic [WIDTH-1:0][9:0]    window
);

  // Log shifter, most significant bit first, each level only as long as
  // the levels below it can still reach
  for (genvar level = INDEX_BITS - 1; level >= 0; level--) begin : g_level
    localparam int STEP   = 1 << level;
    localparam int LENGTH = WIDTH + STEP - 1;

    logic [LENGTH-1:0][9:0] value;

    for (genvar p = 0; p < LENGTH; p++) begin : g_entry
      logic [9:0] stay;
      logic [9:0] move;

      if (level == INDEX_BITS - 1) begin : g_top
        assign stay = (p < ENTRIES) ? line[(p < ENTRIES) ? p : 0] : 10'd0;
        assign move = (p + STEP < ENTRIES) ? line[(p + STEP < ENTRIES) ? p + STEP : 0] : 10'd0;
      end else begin : g_inner
        assign stay = g_level[level + 1].value[p];
        assign move = g_level[level + 1].value[p + STEP];
      end

      assign value[p] = start[level] ? move : stay;
    end
  end

  for (genvar e = 0; e < WIDTH; e++) begin : g_out
    assign window[e] = g_level[0].value[e];
  end

endmodule
