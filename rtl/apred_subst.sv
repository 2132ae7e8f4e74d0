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

  logic [9:0] fallback;

  always_comb begin
    fallback = 10'd512;
    for (int g = 17; g >= 1; g--) begin
      if (use_row[g]) begin
        fallback = row[4 * g];
      end
    end
    for (int q = 0; q < 18; q++) begin
      if (use_col[q]) begin
        fallback = col[4 * q + 3];
      end
    end
  end

  // ==========================================================================
  // Column chain, from the far end to the corner
  // ==========================================================================

  // The chain starts from nothing; a group with no available group before
  // it takes the first available sample instead, so the chain and the
  // search for that sample run side by side
  logic [9:0] corner_carry;

  always_comb begin
    logic [9:0] carry;
    logic       seen;
    carry = fallback;
    seen  = 1'b0;
    for (int q = 17; q >= 0; q--) begin
      subst_col_en[q]    = !use_col[q];
      subst_col_value[q] = seen ? carry : fallback;
      if (use_col[q]) begin
        seen = 1'b1;
        if (q == 0) begin
          carry = line_now ? col[1] : col[3];
        end else begin
          carry = col[4 * q];
        end
      end
    end
    corner_carry = seen ? carry : fallback;
  end

  // ==========================================================================
  // Row chain, from the corner to the far end
  // ==========================================================================

  always_comb begin
    logic [9:0] carry;
    carry = corner_carry_q;
    for (int g = 0; g < 18; g++) begin
      subst_row_en[g]    = !use_row[g];
      subst_row_value[g] = carry;
      if (use_row[g]) begin
        carry = row[4 * g + 3];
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
