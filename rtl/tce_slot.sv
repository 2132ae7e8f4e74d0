// ============================================================================
// tce_slot.sv
// One template job from window select to block SATD
// ============================================================================

module tce_slot (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  // Job from the scheduler
  input  logic                   job_valid,
  input  logic [2:0]             job_block,
  input  logic                   job_above,
  input  logic                   job_line,
  input  logic signed [6:0]      angle,
  input  logic                   vertical,

  // Reference lines of two modes, and the template
  input  logic [1:0][73:0][9:0]  line,
  input  logic [1:0][73:0]       line_late,
  input  logic [1:0][31:0][9:0]  above,
  input  logic [1:0][31:0][9:0]  left,

  // Jobs before the window stage, and a job dropped there
  output logic                   front_busy,
  output logic                   late,
  output logic                   late_above,
  output logic [2:0]             late_index,

  // Block cost
  output logic                   sum_valid,
  output logic [15:0]            sum
);

  // ==========================================================================
  // Projected positions
  // ==========================================================================

  // Positions are registered before the window starts are worked out, to
  // keep the multiply and the start compare in separate cycles
  logic                  next_along;
  logic [3:0][5:0]       factor;
  logic [3:0][12:0]      position;
  logic [3:0][7:0]       next_index;
  logic [3:0][4:0]       next_fraction;

  assign next_along = (job_above == vertical);

  for (genvar m = 0; m < 4; m++) begin : g_position
    assign factor[m]        = next_along ? 6'(m + 1) : {1'b0, job_block, 2'b00} + 6'(m + 3);
    assign position[m]      = $signed({7'b0, factor[m]}) * $signed({{6{angle[6]}}, angle});
    assign next_index[m]    = position[m][12:5];
    assign next_fraction[m] = position[m][4:0];
  end

  logic                  p_valid;
  logic [2:0]            p_block;
  logic                  p_above;
  logic                  p_line;
  logic                  p_along;
  logic [3:0][7:0]       p_index;
  logic [3:0][4:0]       p_fraction;
  logic                  p_clk;

  clock_gate u_p_cg (
    .clk     (clk),
    .en      (job_valid),
    .test_en (scan_en),
    .gclk    (p_clk)
  );

  always_ff @(posedge p_clk) begin
    p_block    <= job_block;
    p_above    <= job_above;
    p_line     <= job_line;
    p_along    <= next_along;
    p_index    <= next_index;
    p_fraction <= next_fraction;
  end

  // ==========================================================================
  // Job registers
  // ==========================================================================

  logic [1:0][6:0]       next_start;
  logic [1:0][3:0][1:0]  next_offset;
  logic [1:0][3:0][4:0]  next_phase;

  tce_job u_job (
    .block    (p_block),
    .along    (p_along),
    .index    (p_index),
    .fraction (p_fraction),
    .start    (next_start),
    .offset   (next_offset),
    .phase    (next_phase)
  );

  logic                  j_valid;
  logic [2:0]            j_block;
  logic                  j_above;
  logic                  j_line;
  logic                  j_along;
  logic [1:0][6:0]       j_start;
  logic [1:0][3:0][1:0]  j_offset;
  logic [1:0][3:0][4:0]  j_phase;
  logic                  j_clk;

  clock_gate u_j_cg (
    .clk     (clk),
    .en      (p_valid),
    .test_en (scan_en),
    .gclk    (j_clk)
  );

  always_ff @(posedge j_clk) begin
    j_block  <= p_block;
    j_above  <= p_above;
    j_line   <= p_line;
    j_along  <= p_along;
    j_start  <= next_start;
    j_offset <= next_offset;
    j_phase  <= next_phase;
  end

  // ==========================================================================
  // Window select and template samples
  // ==========================================================================

  logic [1:0][6:0][9:0]  window;
  logic [73:0][9:0]      job_line_q;

  assign job_line_q = line[j_line];

  for (genvar s = 0; s < 2; s++) begin : g_window
    apred_window #(
      .ENTRIES    (74),
      .WIDTH      (7),
      .INDEX_BITS (7)
    ) u_window (
      .line   (job_line_q),
      .start  (j_start[s]),
      .window (window[s])
    );
  end

  // A job whose window holds a late entry is dropped here. Entry q of a
  // late line is set when any of the seven entries from q on is late.
  logic [127:0] late_flags;
  logic         late_read;

  assign late_flags = {54'd0, line_late[j_line]};
  assign late_read  = late_flags[j_start[0]] || late_flags[j_start[1]];

  assign late       = j_valid && late_read;
  assign late_above = j_above;
  assign late_index = j_block;
  assign front_busy = p_valid || j_valid;

  // Taps are picked from the window before the register, and the filter
  // weights are looked up there too, so that the filter stage starts from
  // registered taps and weights
  logic [1:0][3:0][3:0][9:0] tap;
  logic [1:0][3:0][12:0]     weight;

  for (genvar s = 0; s < 2; s++) begin : g_tap_segment
    for (genvar p = 0; p < 4; p++) begin : g_tap_lane
      for (genvar t = 0; t < 4; t++) begin : g_tap
        assign tap[s][p][t] = window[s][j_offset[s][p] + 3'(t)];
      end
    end
  end

  logic                      w_valid;
  logic                      w_along;
  logic [1:0][3:0][3:0][9:0] w_tap;
  logic [1:0][3:0][12:0]     w_weight;
  logic [2:0]                w_block;
  logic                      w_above;
  logic                      w_clk;

  clock_gate u_w_cg (
    .clk     (clk),
    .en      (j_valid),
    .test_en (scan_en),
    .gclk    (w_clk)
  );

  always_ff @(posedge w_clk) begin
    w_along  <= j_along;
    w_tap    <= tap;
    w_weight <= weight;
    w_block  <= j_block;
    w_above  <= j_above;
  end

  // ==========================================================================
  // Filter lanes and template samples
  // ==========================================================================

  logic [1:0][3:0][9:0] pred;
  logic [1:0][3:0][9:0] block_pred;

  for (genvar s = 0; s < 2; s++) begin : g_segment
    for (genvar p = 0; p < 4; p++) begin : g_lane
      apred_filter u_filter (
        .next_phase  (j_phase[s][p]),
        .next_weight (weight[s][p]),
        .tap         (w_tap[s][p]),
        .weight      (w_weight[s][p]),
        .pred        (pred[s][p])
      );
    end
  end

  // Predictions in block order, row i and column j of a 2x4 block, with
  // left blocks transposed
  for (genvar i = 0; i < 2; i++) begin : g_block_row
    for (genvar j = 0; j < 4; j++) begin : g_block_column
      assign block_pred[i][j] = w_along ? pred[i][j] : pred[j / 2][(j % 2) * 2 + i];
    end
  end

  // Template samples are read here, three cycles after the job registers,
  // so the last rows of the previous SP may still be arriving when the job
  // starts
  logic [1:0][3:0][9:0]  template;

  for (genvar i = 0; i < 2; i++) begin : g_template_row
    for (genvar j = 0; j < 4; j++) begin : g_template_column
      assign template[i][j] = w_above ? above[i][{w_block, 2'(j)}] : left[i][{w_block, 2'(j)}];
    end
  end

  logic                  e_valid;
  logic [1:0][3:0][9:0]  e_pred;
  logic [1:0][3:0][9:0]  e_template;
  logic                  e_clk;

  clock_gate u_e_cg (
    .clk     (clk),
    .en      (w_valid),
    .test_en (scan_en),
    .gclk    (e_clk)
  );

  always_ff @(posedge e_clk) begin
    e_pred     <= block_pred;
    e_template <= template;
  end

  // ==========================================================================
  // Difference and Hadamard transform, first half
  // ==========================================================================

  logic [1:0][3:0][10:0] e_difference;

  for (genvar i = 0; i < 2; i++) begin : g_diff_row
    for (genvar j = 0; j < 4; j++) begin : g_diff_column
      assign e_difference[i][j] = {1'b0, e_template[i][j]} - {1'b0, e_pred[i][j]};
    end
  end

  // Rows are combined first (H2), then the first butterfly of H4
  logic [3:0][11:0]       row_sum;
  logic [3:0][11:0]       row_diff;
  logic [1:0][3:0][12:0]  butterfly;

  for (genvar j = 0; j < 4; j++) begin : g_h2
    assign row_sum[j]  = 12'($signed(e_difference[0][j]) + $signed(e_difference[1][j]));
    assign row_diff[j] = 12'($signed(e_difference[0][j]) - $signed(e_difference[1][j]));
  end

  for (genvar k = 0; k < 2; k++) begin : g_h4_first
    assign butterfly[0][2 * k]     = 13'($signed(row_sum[2 * k]) + $signed(row_sum[2 * k + 1]));
    assign butterfly[0][2 * k + 1] = 13'($signed(row_sum[2 * k]) - $signed(row_sum[2 * k + 1]));
    assign butterfly[1][2 * k]     = 13'($signed(row_diff[2 * k]) + $signed(row_diff[2 * k + 1]));
    assign butterfly[1][2 * k + 1] = 13'($signed(row_diff[2 * k]) - $signed(row_diff[2 * k + 1]));
  end

  logic                   h_valid;
  logic [1:0][3:0][12:0]  h_butterfly;
  logic                   h_clk;

  clock_gate u_h_cg (
    .clk     (clk),
    .en      (e_valid),
    .test_en (scan_en),
    .gclk    (h_clk)
  );

  always_ff @(posedge h_clk) begin
    h_butterfly <= butterfly;
  end

  // ==========================================================================
  // Hadamard transform, second half, and absolute sum
  // ==========================================================================

  logic [1:0][3:0][13:0]  coefficient;
  logic [1:0][3:0][13:0]  magnitude;
  logic [15:0]            block_sum;

  for (genvar i = 0; i < 2; i++) begin : g_h4_second
    assign coefficient[i][0] = 14'($signed(h_butterfly[i][0]) + $signed(h_butterfly[i][2]));
    assign coefficient[i][1] = 14'($signed(h_butterfly[i][1]) + $signed(h_butterfly[i][3]));
    assign coefficient[i][2] = 14'($signed(h_butterfly[i][0]) - $signed(h_butterfly[i][2]));
    assign coefficient[i][3] = 14'($signed(h_butterfly[i][1]) - $signed(h_butterfly[i][3]));

    for (genvar j = 0; j < 4; j++) begin : g_abs
      assign magnitude[i][j] = coefficient[i][j][13] ? 14'(-$signed(coefficient[i][j])) : coefficient[i][j];
    end
  end

  always_comb begin
    block_sum = '0;
    for (int i = 0; i < 2; i++) begin
      for (int j = 0; j < 4; j++) begin
        block_sum = block_sum + 16'(magnitude[i][j]);
      end
    end
  end

  always_ff @(posedge clk) begin
    sum <= block_sum;
  end

  // ==========================================================================
  // Valid bits
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      p_valid   <= 1'b0;
      j_valid   <= 1'b0;
      w_valid   <= 1'b0;
      e_valid   <= 1'b0;
      h_valid   <= 1'b0;
      sum_valid <= 1'b0;
    end else begin
      p_valid   <= job_valid;
      j_valid   <= p_valid;
      w_valid   <= j_valid && !late_read;
      e_valid   <= w_valid;
      h_valid   <= e_valid;
      sum_valid <= h_valid;
    end
  end

endmodule
