// ============================================================================
// apred_subst.sv
// Substitution of unavailable reference samples
// ============================================================================

module apred_subst (
  input  logic               clk,
  input  logic               rst,

  // Line 0 is distance 1, line 1 distance 3
  input  logic               start,
  input  logic               start_line,
  input  logic [6:0]         length,
  input  logic [17:0]        avail_row,
  input  logic [17:0]        avail_col,
  input  logic [71:0][9:0]   row1,
  input  logic [71:0][9:0]   row3,
  input  logic [71:0][9:0]   col1,
  input  logic [71:0][9:0]   col3,

  // Group writes: columns in the start cycle, rows in the next one
  output logic               subst_line,
  output logic               subst_col_write,
  output logic [17:0]        subst_col_en,
  output logic [17:0][9:0]   subst_col_value,
  output logic               subst_row_write,
  output logic [17:0]        subst_row_en,
  output logic [17:0][9:0]   subst_row_value,
  output logic               done
);

  // Samples are taken in the order C[L] .. C[1], K, R[1] .. R[L]. Groups
  // are whole 4x4 blocks, so a group is either kept or filled with the last
  // sample before it; groups before the first available one take that
  // one's first sample, and with none available every sample is 512.

  logic        row_phase;
  logic        line_q;
  logic [9:0]  corner_carry_q;

  logic [71:0][9:0] row;
  logic [71:0][9:0] col;
  logic [4:0]       top;
  logic [17:0]      use_row;
  logic [17:0]      use_col;

  logic        line_now;

  assign line_now = row_phase ? line_q : start_line;
  assign row      = line_now ? row3 : row1;
  assign col      = line_now ? col3 : col1;

  // The last in-line entry is L + 4 - d
  assign top = 5'((length + (line_now ? 7'd1 : 7'd3)) >> 2);

  always_comb begin
    for (int g = 0; g < 18; g++) begin
      use_row[g] = avail_row[g] && (5'(g) <= top);
      use_col[g] = avail_col[g] && (5'(g) <= top);
    end
  end

  // ==========================================================================
  // First available sample
  // ==========================================================================

  // Every search below picks one group by a one-hot select, so that each
  // output is an AND-OR of the groups and not a chain through all of them
  function automatic logic [17:0] span(input int low, input int high);
    logic [17:0] bits;
    bits = '0;
    for (int k = 0; k < 18; k++) begin
      if ((k >= low) && (k <= high)) begin
        bits[k] = 1'b1;
      end
    end
    return bits;
  endfunction

  logic [9:0] fallback;

  always_comb begin
    logic any_col;
    logic any_row;
    fallback = '0;
    any_col  = |use_col;
    any_row  = |use_row[17:1];
    for (int q = 0; q < 18; q++) begin
      if (use_col[q] && ((use_col & span(q + 1, 17)) == '0)) begin
        fallback = fallback | col[4 * q + 3];
      end
    end
    if (!any_col) begin
      for (int g = 1; g < 18; g++) begin
        if (use_row[g] && ((use_row & span(1, g - 1)) == '0)) begin
          fallback = fallback | row[4 * g];
        end
      end
      if (!any_row) begin
        fallback = 10'd512;
      end
    end
  end

  // ==========================================================================
  // Column chain, from the far end to the corner
  // ==========================================================================

  // A group takes the sample of the nearest available group beyond it, or
  // the first available sample when there is none
  logic [9:0] corner_carry;

  always_comb begin
    for (int q = 0; q < 18; q++) begin
      subst_col_en[q]    = !use_col[q];
      subst_col_value[q] = ((use_col & span(q + 1, 17)) == '0) ? fallback : '0;
      for (int j = q + 1; j < 18; j++) begin
        if (use_col[j] && ((use_col & span(q + 1, j - 1)) == '0)) begin
          subst_col_value[q] = subst_col_value[q] | col[4 * j];
        end
      end
    end

    corner_carry = (use_col == '0) ? fallback : '0;
    if (use_col[0]) begin
      corner_carry = line_now ? col[1] : col[3];
    end
    for (int j = 1; j < 18; j++) begin
      if (use_col[j] && ((use_col & span(0, j - 1)) == '0)) begin
        corner_carry = corner_carry | col[4 * j];
      end
    end
  end

  // ==========================================================================
  // Row chain, from the corner to the far end
  // ==========================================================================

  always_comb begin
    for (int g = 0; g < 18; g++) begin
      subst_row_en[g]    = !use_row[g];
      subst_row_value[g] = ((use_row & span(0, g - 1)) == '0) ? corner_carry_q : '0;
      for (int j = 0; j < g; j++) begin
        if (use_row[j] && ((use_row & span(j + 1, g - 1)) == '0)) begin
          subst_row_value[g] = subst_row_value[g] | row[4 * j + 3];
        end
      end
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  // Columns are written in the start cycle, rows in the next one
  assign subst_line      = line_now;
  assign subst_col_write = start && !row_phase;
  assign subst_row_write = row_phase;

  always_ff @(posedge clk) begin
    if (rst) begin
      row_phase      <= 1'b0;
      line_q         <= 1'b0;
      corner_carry_q <= '0;
      done           <= 1'b0;
    end else begin
      done      <= row_phase;
      row_phase <= start && !row_phase;
      if (start && !row_phase) begin
        line_q         <= start_line;
        corner_carry_q <= corner_carry;
      end
    end
  end

endmodule
