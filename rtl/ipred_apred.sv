// ============================================================================
// ipred_apred.sv
// Reference array, loader and angular predictor with fusion
// ============================================================================

module ipred_apred
  import ipred_pkg::*;
#(
  localparam int SEGS = LANES / 4
)
(
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       scan_en,

  // SP descriptors
  input  logic                       sp_valid,
  output logic                       sp_ready,
  input  sp_desc_t                   sp_desc,

  // Above-line writes
  input  logic                       ta_wr_valid,
  output logic                       ta_wr_ready,
  input  logic [6:0]                 ta_wr_addr,
  input  logic [39:0]                ta_wr_data,

  // Unit ended, with bit 0 of its column
  input  logic                       unit_end,
  input  logic                       unit_end_lsb,

  // Template cost engine
  output logic                       tc_start,
  output logic [1:0]                 tc_log2w,
  output logic [1:0]                 tc_log2h,
  output logic [5:0][6:0]            tc_modes,
  output logic [68:0][9:0]           tc_row,
  output logic [68:0][9:0]           tc_col,
  output logic [1:0][31:0][9:0]      tc_above,
  output logic [1:0][31:0][9:0]      tc_left,
  output logic [7:0]                 tc_above_used,
  output logic [7:0]                 tc_left_used,
  output logic [7:0]                 tc_above_ready,
  output logic [7:0]                 tc_left_ready,
  output logic [68:0]                tc_row_late,
  output logic [68:0]                tc_col_late,
  output logic                       tc_final,
  input  logic                       tc_free,
  input  logic                       tc_busy,
  input  logic                       tc_rank_valid,
  input  logic [6:0]                 tc_mode1,
  input  logic [6:0]                 tc_mode2,
  input  logic                       tc_done,
  input  logic                       tc_fuse,
  input  logic [6:0]                 tc_weight1,

  // Bank reads of the reference loader, one per bank
  output logic [3:0]                 rf_rd_valid,
  output logic [3:0][7:0]            rf_rd_addr,
  input  logic [3:0]                 rf_rd_grant,
  input  logic [3:0]                 rf_rsp_valid,
  input  logic [3:0][39:0]           rf_rsp_data,

  // Residual credits
  input  logic [5:0]                 rs_segs,
  output logic [1:0]                 pr_claim,

  // Predicted groups
  output logic                       pr_valid,
  output logic                       pr_first,
  output logic                       pr_last,
  output sp_desc_t                   pr_desc,
  output logic [SEGS-1:0]            pr_seg_valid,
  output logic [SEGS-1:0][3:0]       pr_seg_x4,
  output logic [SEGS-1:0][5:0]       pr_seg_y,
  output logic [LANES-1:0][9:0]      pr_sample,

  // Reconstructed groups
  input  logic                       rc_valid,
  input  logic [SEGS-1:0]            rc_seg_valid,
  input  logic [SEGS-1:0][3:0]       rc_seg_x4,
  input  logic [SEGS-1:0][5:0]       rc_seg_y,
  input  logic [LANES-1:0][9:0]      rc_sample
);

  // ==========================================================================
  // Template memories
  // ==========================================================================

  logic        above_read;
  logic [6:0]  above_addr;
  logic [39:0] above_data;
  logic        left_read;
  logic [6:0]  left_addr;
  logic [63:0] left_data;
  logic [59:0] left_copy_data;
  logic        left_half;
  logic [3:0]  left_queue_used;

  apred_tmpl #(
    .SEGS (SEGS)
  ) u_tmpl (
    .clk             (clk),
    .rst             (rst),
    .ta_wr_valid     (ta_wr_valid),
    .ta_wr_ready     (ta_wr_ready),
    .ta_wr_addr      (ta_wr_addr),
    .ta_wr_data      (ta_wr_data),
    .above_read      (above_read),
    .above_addr      (above_addr),
    .above_data      (above_data),
    .left_copy_data  (left_copy_data),
    .left_read       (left_read),
    .left_addr       (left_addr),
    .left_data       (left_data),
    .left_half       (left_half),
    .rc_valid        (rc_valid),
    .rc_seg_valid    (rc_seg_valid),
    .rc_seg_x4       (rc_seg_x4),
    .rc_seg_y        (rc_seg_y),
    .rc_sample       (rc_sample),
    .left_queue_used (left_queue_used)
  );

  // ==========================================================================
  // Loader
  // ==========================================================================

  sp_desc_t              cur_desc;
  logic [1:0]            cur_tag;
  logic [6:0]            cur_length;
  logic [17:0]           avail_row;
  logic [17:0]           avail_col;
  logic [3:0]            event_valid;
  logic [3:0][5:0]       event_x4;
  logic [3:0][7:0]       event_y;
  logic [3:0][3:0][9:0]  event_data;
  logic                  shift_col;
  logic                  subst_start;
  logic                  subst_start_line;
  logic                  subst_done;
  logic                  subst_row_write;
  logic [2:0]            stage_valid;
  logic [2:0][1:0]       stage_tag;
  logic [SEGS-1:0]       window_seg_valid;
  logic [SEGS-1:0][3:0]  window_x4;
  logic [SEGS-1:0][5:0]  window_y;
  logic                  copy;
  logic                  copy_waited;
  logic                  first_waited;
  logic                  copy_free;
  logic                  rank_free;
  logic [1:0]            pr_tag;
  logic                  issued_any;
  logic [1:0]            issued_tag;
  logic [3:0]            issued_x4;
  logic [5:0]            issued_y;

  apred_loader #(
    .SEGS (SEGS)
  ) u_loader (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .sp_valid         (sp_valid),
    .sp_ready         (sp_ready),
    .sp_desc          (sp_desc),
    .unit_end         (unit_end),
    .unit_end_lsb     (unit_end_lsb),
    .cur_desc         (cur_desc),
    .cur_tag          (cur_tag),
    .cur_length       (cur_length),
    .avail_row        (avail_row),
    .avail_col        (avail_col),
    .rf_rd_valid      (rf_rd_valid),
    .rf_rd_addr       (rf_rd_addr),
    .rf_rd_grant      (rf_rd_grant),
    .rf_rsp_valid     (rf_rsp_valid),
    .rf_rsp_data      (rf_rsp_data),
    .above_read       (above_read),
    .above_addr       (above_addr),
    .above_data       (above_data),
    .left_read        (left_read),
    .left_addr        (left_addr),
    .left_data        (left_data),
    .left_copy_data   (left_copy_data),
    .left_half        (left_half),
    .pr_valid         (pr_valid),
    .pr_first         (pr_first),
    .pr_last          (pr_last),
    .pr_tag           (pr_tag),
    .rc_valid         (rc_valid),
    .rc_seg_valid     (rc_seg_valid),
    .rc_seg_x4        (rc_seg_x4),
    .rc_seg_y         (rc_seg_y),
    .rc_sample        (rc_sample),
    .stage_valid      (stage_valid),
    .stage_tag        (stage_tag),
    .window_seg_valid (window_seg_valid),
    .window_x4        (window_x4),
    .window_y         (window_y),
    .copy_free        (copy_free),
    .rank_free        (rank_free),
    .copy             (copy),
    .copy_waited      (copy_waited),
    .event_valid      (event_valid),
    .event_x4         (event_x4),
    .event_y          (event_y),
    .event_data       (event_data),
    .shift_col        (shift_col),
    .subst_start      (subst_start),
    .subst_start_line (subst_start_line),
    .subst_done       (subst_done),
    .subst_row_write  (subst_row_write),
    .issued_any       (issued_any),
    .issued_tag       (issued_tag),
    .issued_x4        (issued_x4),
    .issued_y         (issued_y),
    .tc_free          (tc_free),
    .tc_busy          (tc_busy),
    .tc_start         (tc_start),
    .tc_above_ready   (tc_above_ready),
    .tc_left_ready    (tc_left_ready),
    .tc_row_late      (tc_row_late),
    .tc_col_late      (tc_col_late),
    .tc_final         (tc_final)
  );

  // ==========================================================================
  // Reference array and substitution
  // ==========================================================================

  logic [71:0][9:0]  row1;
  logic [31:0][9:0]  row2;
  logic [71:0][9:0]  row3;
  logic [71:0][9:0]  col1;
  logic [31:0][9:0]  col2;
  logic [71:0][9:0]  col3;
  logic              subst_line;
  logic              subst_col_write;
  logic [17:0]       subst_col_en;
  logic [17:0][9:0]  subst_col_value;
  logic [17:0]       subst_row_en;
  logic [17:0][9:0]  subst_row_value;

  apred_array u_array (
    .clk             (clk),
    .x4              (cur_desc.x4),
    .y4              (cur_desc.y4),
    .shift_col       (shift_col),
    .event_valid     (event_valid),
    .event_x4        (event_x4),
    .event_y         (event_y),
    .event_data      (event_data),
    .subst_line      (subst_line),
    .subst_col_write (subst_col_write),
    .subst_col_en    (subst_col_en),
    .subst_col_value (subst_col_value),
    .subst_row_write (subst_row_write),
    .subst_row_en    (subst_row_en),
    .subst_row_value (subst_row_value),
    .row1            (row1),
    .row2            (row2),
    .row3            (row3),
    .col1            (col1),
    .col2            (col2),
    .col3            (col3)
  );

  apred_subst u_subst (
    .clk             (clk),
    .rst             (rst),
    .start           (subst_start),
    .start_line      (subst_start_line),
    .length          (cur_length),
    .avail_row       (avail_row),
    .avail_col       (avail_col),
    .row1            (row1),
    .row3            (row3),
    .col1            (col1),
    .col3            (col3),
    .subst_line      (subst_line),
    .subst_col_write (subst_col_write),
    .subst_col_en    (subst_col_en),
    .subst_col_value (subst_col_value),
    .subst_row_write (subst_row_write),
    .subst_row_en    (subst_row_en),
    .subst_row_value (subst_row_value),
    .done            (subst_done)
  );

  // ==========================================================================
  // Template cost engine inputs
  // ==========================================================================

  // R3[i] is row entry i + 1, and the template rows start at entry 4
  assign tc_log2w = cur_desc.log2w;
  assign tc_log2h = cur_desc.log2h;
  assign tc_modes = cur_desc.modes;
  assign tc_row   = row3[69:1];
  assign tc_col   = col3[69:1];

  for (genvar c = 0; c < 32; c++) begin : g_template
    assign tc_above[0][c] = row2[c];
    assign tc_above[1][c] = row1[4 + c];
    assign tc_left[0][c]  = col2[c];
    assign tc_left[1][c]  = col1[4 + c];
  end

  for (genvar n = 0; n < 8; n++) begin : g_used
    assign tc_above_used[n] = avail_row[n + 1] && (4'(n) < (4'd1 << cur_desc.log2w));
    assign tc_left_used[n]  = avail_col[n + 1] && (4'(n) < (4'd1 << cur_desc.log2h));
  end

  // ==========================================================================
  // Predictor
  // ==========================================================================

  apred_pred #(
    .SEGS (SEGS)
  ) u_pred (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .copy            (copy),
    .copy_waited     (copy_waited),
    .copy_desc       (cur_desc),
    .copy_tag        (cur_tag),
    .ref_row         (row1[71:3]),
    .ref_col         (col1[71:3]),
    .copy_free       (copy_free),
    .rank_valid      (tc_rank_valid),
    .mode1           (tc_mode1),
    .mode2           (tc_mode2),
    .rank_free       (rank_free),
    .weight_valid    (tc_done),
    .fuse            (tc_fuse),
    .weight1         (tc_weight1),
    .rs_segs         (rs_segs),
    .pr_claim        (pr_claim),
    .left_queue_used (left_queue_used),
    .pr_valid        (pr_valid),
    .pr_first        (pr_first),
    .pr_last         (pr_last),
    .pr_desc         (pr_desc),
    .pr_seg_valid    (pr_seg_valid),
    .pr_seg_x4       (pr_seg_x4),
    .pr_seg_y        (pr_seg_y),
    .pr_sample       (pr_sample),
    .pr_tag          (pr_tag),
    .stage_valid     (stage_valid),
    .stage_tag       (stage_tag),
    .window_seg_valid (window_seg_valid),
    .window_x4       (window_x4),
    .window_y        (window_y),
    .issued_any      (issued_any),
    .issued_tag      (issued_tag),
    .issued_x4       (issued_x4),
    .issued_y        (issued_y),
    .first_waited    (first_waited)
  );

  // ==========================================================================
  // Loop bound
  // ==========================================================================

  // Cycles from one SP's last group at the adder outputs to the next SP's
  // first group there. They must not exceed 28 when that next SP's
  // descriptor was offered as soon as the loader could take it and its
  // first group waited neither for residuals nor for left-column room.
  logic       out_valid;
  logic       out_first;
  logic       out_last;
  logic       had_last;
  logic [5:0] since_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid  <= 1'b0;
      out_first  <= 1'b0;
      out_last   <= 1'b0;
      had_last   <= 1'b0;
      since_last <= '0;
    end else begin
      out_valid <= pr_valid;
      out_first <= pr_valid && pr_first;
      out_last  <= pr_valid && pr_last;
      if (out_last) begin
        had_last   <= 1'b1;
        since_last <= 6'd1;
      end else if (since_last != 6'd63) begin
        since_last <= since_last + 6'd1;
      end
    end
  end

  assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !(out_valid && out_first && had_last && !first_waited && (since_last > 6'd28)));

endmodule
