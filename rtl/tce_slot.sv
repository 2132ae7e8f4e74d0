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
  input  logic [1:0][31:0][9:0]  above,
  input  logic [1:0][31:0][9:0]  left,

  // Block cost
  output logic                   sum_valid,
  output logic [15:0]            sum
);

  // ==========================================================================
  // Job registers
  // ==========================================================================

  logic                  next_along;
  logic [1:0][6:0]       next_start;
  logic [1:0][3:0][1:0]  next_offset;
  logic [1:0][3:0][4:0]  next_phase;

  tce_job u_job (
    .block    (job_block),
    .above    (job_above),
    .angle    (angle),
    .vertical (vertical),
    .along    (next_along),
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
    .en      (job_valid),
    .test_en (scan_en),
    .gclk    (j_clk)
  );

  always_ff @(posedge j_clk) begin
    j_block  <= job_block;
    j_above  <= job_above;
    j_line   <= job_line;
    j_along  <= next_along;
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

  logic                  w_valid;
  logic                  w_along;
  logic [1:0][6:0][9:0]  w_window;
  logic [1:0][3:0][1:0]  w_offset;
  logic [1:0][3:0][4:0]  w_phase;
  logic [2:0]            w_block;
  logic                  w_above;
  logic                  w_clk;

  clock_gate u_w_cg (
    .clk     (clk),
    .en      (j_valid),
    .test_en (scan_en),
    .gclk    (w_clk)
  );

  always_ff @(posedge w_clk) begin
    w_along    <= j_along;
    w_window   <= window;
    w_offset   <= j_offset;
    w_phase    <= j_phase;
    w_block    <= j_block;
    w_above    <= j_above;
  end

  // ==========================================================================
  // Filter lanes
  // ==========================================================================

  logic [1:0][3:0][9:0] pred;
  logic [1:0][3:0][9:0] block_pred;

  for (genvar s = 0; s < 2; s++) begin : g_segment
    for (genvar p = 0; p < 4; p++) begin : g_lane
      logic [3:0][9:0] tap;

      for (genvar t = 0; t < 4; t++) begin : g_tap
        assign tap[t] = w_window[s][w_offset[s][p] + 3'(t)];
      end

      apred_filter u_filter (
        .tap   (tap),
        .phase (w_phase[s][p]),
        .pred  (pred[s][p])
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

  logic                  e_valid;
  logic [2:0]            e_block;
  logic                  e_above;
  logic [1:0][3:0][9:0]  e_pred;
  logic                  e_clk;

  clock_gate u_e_cg (
    .clk     (clk),
    .en      (w_valid),
    .test_en (scan_en),
    .gclk    (e_clk)
  );

  always_ff @(posedge e_clk) begin
    e_block <= w_block;
    e_above <= w_above;
    e_pred  <= block_pred;
  end

  // ==========================================================================
  // Difference and Hadamard transform, first half
  // ==========================================================================

  // Template samples are read here, three cycles after the job registers,
  // so the last rows of the previous SP may still be arriving when the job
  // starts
  logic [1:0][3:0][10:0] e_difference;

  for (genvar i = 0; i < 2; i++) begin : g_diff_row
    for (genvar j = 0; j < 4; j++) begin : g_diff_column
      logic [9:0] template;

      assign template           = e_above ? above[i][{e_block, 2'(j)}] : left[i][{e_block, 2'(j)}];
      assign e_difference[i][j] = {1'b0, template} - {1'b0, e_pred[i][j]};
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
      j_valid   <= 1'b0;
      w_valid   <= 1'b0;
      e_valid   <= 1'b0;
      h_valid   <= 1'b0;
      sum_valid <= 1'b0;
    end else begin
      j_valid   <= job_valid;
      w_valid   <= j_valid;
      e_valid   <= w_valid;
      h_valid   <= e_valid;
      sum_valid <= h_valid;
    end
  end

endmodule
