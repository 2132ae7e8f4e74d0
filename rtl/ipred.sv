// ============================================================================
// ipred.sv
// Intra sub-partition reconstruction block
// ============================================================================

module ipred
  import ipred_pkg::*;
(
  // Clocks and resets
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  // Coefficients and syntax
  input  logic         coef_valid,
  output logic         coef_ready,
  input  logic [159:0] coef_data,

  // Samples
  output logic         smp_valid,
  input  logic         smp_ready,
  output logic [95:0]  smp_data,

  // Line buffer
  output logic         lb_req_valid,
  input  logic         lb_req_ready,
  output logic [79:0]  lb_req_data,
  input  logic         lb_rsp_valid,
  output logic         lb_rsp_ready,
  input  logic [79:0]  lb_rsp_data,

  // APB3
  input  logic [11:0]  paddr,
  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [31:0]  pwdata,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,

  // Scan
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int SEGS = LANES / 4;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic rst;
  logic apb_clk;
  logic prst;
  logic core_rst_apb;

  reset_sync u_rst_sync (
    .clk      (clk),
    .rst_n_in (rst_n),
    .bypass   (scan_mode),
    .rst      (rst)
  );

  // Shift mode runs the APB domain on the scan clock
  clock_mux u_apb_clk_mux (
    .clk0    (pclk),
    .clk1    (clk),
    .sel     (scan_mode),
    .clk_out (apb_clk)
  );

  reset_sync u_prst_sync (
    .clk      (apb_clk),
    .rst_n_in (presetn),
    .bypass   (scan_mode),
    .rst      (prst)
  );

  // The APB domain's own view of the core reset, to abandon core accesses
  reset_sync u_core_rst_apb_sync (
    .clk      (apb_clk),
    .rst_n_in (rst_n),
    .bypass   (scan_mode),
    .rst      (core_rst_apb)
  );

  // Chains are stitched after synthesis
  logic unused_scan_in;
  assign unused_scan_in = ^scan_in;
  assign scan_out       = '0;

  // ==========================================================================
  // Links between the units
  // ==========================================================================

  // Sequencer and loop
  logic                       sp_valid;
  logic                       sp_ready;
  sp_desc_t                   sp_desc;
  logic                       tx_valid;
  logic                       tx_ready;
  logic [127:0]               tx_data;
  logic                       tx_first;
  logic [1:0]                 tx_log2w;
  logic [1:0]                 tx_log2h;
  logic [1:0]                 tx_trh;
  logic [1:0]                 tx_trv;
  logic                       done_valid;
  sp_desc_t                   done_desc;
  logic                       bk_rd_valid;
  logic                       bk_rd_ready;
  logic [3:0]                 bk_rd_x4;
  logic [5:0]                 bk_rd_y;
  logic                       bk_rsp_valid;
  logic [39:0]                bk_rsp_data;
  logic                       ta_wr_valid;
  logic                       ta_wr_ready;
  logic [6:0]                 ta_wr_addr;
  logic [39:0]                ta_wr_data;
  logic                       unit_end;
  logic                       unit_end_lsb;

  // Transform and reconstruction
  logic                       rs_valid;
  logic                       rs_ready;
  logic [127:0]               rs_data;
  logic                       rs_last;

  // Predictor and template cost engine
  logic                       tc_start;
  logic [1:0]                 tc_log2w;
  logic [1:0]                 tc_log2h;
  logic [5:0][6:0]            tc_modes;
  logic [68:0][9:0]           tc_row;
  logic [68:0][9:0]           tc_col;
  logic [1:0][31:0][9:0]      tc_above;
  logic [1:0][31:0][9:0]      tc_left;
  logic [7:0]                 tc_above_used;
  logic [7:0]                 tc_left_used;
  logic [7:0]                 tc_above_ready;
  logic [7:0]                 tc_left_ready;
  logic [68:0]                tc_row_late;
  logic [68:0]                tc_col_late;
  logic                       tc_final;
  logic                       tc_free;
  logic                       tc_busy;
  logic                       tc_rank_valid;
  logic [6:0]                 tc_mode1;
  logic [6:0]                 tc_mode2;
  logic                       tc_done;
  logic                       tc_fuse;
  logic [6:0]                 tc_weight1;

  // Predictor and reconstruction
  logic [3:0]                 rf_rd_valid;
  logic [3:0][7:0]            rf_rd_addr;
  logic [3:0]                 rf_rd_grant;
  logic [3:0]                 rf_rsp_valid;
  logic [3:0][39:0]           rf_rsp_data;
  logic [5:0]                 rs_segs;
  logic [1:0]                 pr_claim;
  logic                       pr_valid;
  logic                       pr_first;
  logic                       pr_last;
  sp_desc_t                   pr_desc;
  logic [SEGS-1:0]            pr_seg_valid;
  logic [SEGS-1:0][3:0]       pr_seg_x4;
  logic [SEGS-1:0][5:0]       pr_seg_y;
  logic [LANES-1:0][9:0]      pr_sample;
  logic                       rc_valid;
  logic [SEGS-1:0]            rc_seg_valid;
  logic [SEGS-1:0][3:0]       rc_seg_x4;
  logic [SEGS-1:0][5:0]       rc_seg_y;
  logic [LANES-1:0][9:0]      rc_sample;

  // ==========================================================================
  // Units
  // ==========================================================================

  ipred_seq u_seq (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .apb_clk      (apb_clk),
    .prst         (prst),
    .core_rst_apb (core_rst_apb),
    .coef_valid   (coef_valid),
    .coef_ready   (coef_ready),
    .coef_data    (coef_data),
    .smp_valid    (smp_valid),
    .smp_ready    (smp_ready),
    .smp_data     (smp_data),
    .lb_req_valid (lb_req_valid),
    .lb_req_ready (lb_req_ready),
    .lb_req_data  (lb_req_data),
    .lb_rsp_valid (lb_rsp_valid),
    .lb_rsp_ready (lb_rsp_ready),
    .lb_rsp_data  (lb_rsp_data),
    .paddr        (paddr),
    .psel         (psel),
    .penable      (penable),
    .pwrite       (pwrite),
    .pwdata       (pwdata),
    .prdata       (prdata),
    .pready       (pready),
    .pslverr      (pslverr),
    .sp_valid     (sp_valid),
    .sp_ready     (sp_ready),
    .sp_desc      (sp_desc),
    .tx_valid     (tx_valid),
    .tx_ready     (tx_ready),
    .tx_data      (tx_data),
    .tx_first     (tx_first),
    .tx_log2w     (tx_log2w),
    .tx_log2h     (tx_log2h),
    .tx_trh       (tx_trh),
    .tx_trv       (tx_trv),
    .done_valid   (done_valid),
    .done_desc    (done_desc),
    .bk_rd_valid  (bk_rd_valid),
    .bk_rd_ready  (bk_rd_ready),
    .bk_rd_x4     (bk_rd_x4),
    .bk_rd_y      (bk_rd_y),
    .bk_rsp_valid (bk_rsp_valid),
    .bk_rsp_data  (bk_rsp_data),
    .ta_wr_valid  (ta_wr_valid),
    .ta_wr_ready  (ta_wr_ready),
    .ta_wr_addr   (ta_wr_addr),
    .ta_wr_data   (ta_wr_data),
    .unit_end     (unit_end),
    .unit_end_lsb (unit_end_lsb)
  );

  ipred_tce u_tce (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .tc_start       (tc_start),
    .tc_log2w       (tc_log2w),
    .tc_log2h       (tc_log2h),
    .tc_modes       (tc_modes),
    .tc_row         (tc_row),
    .tc_col         (tc_col),
    .tc_above       (tc_above),
    .tc_left        (tc_left),
    .tc_above_used  (tc_above_used),
    .tc_left_used   (tc_left_used),
    .tc_above_ready (tc_above_ready),
    .tc_left_ready  (tc_left_ready),
    .tc_row_late    (tc_row_late),
    .tc_col_late    (tc_col_late),
    .tc_final       (tc_final),
    .tc_free        (tc_free),
    .tc_busy        (tc_busy),
    .tc_rank_valid  (tc_rank_valid),
    .tc_mode1       (tc_mode1),
    .tc_mode2       (tc_mode2),
    .tc_done        (tc_done),
    .tc_fuse        (tc_fuse),
    .tc_weight1     (tc_weight1)
  );

  ipred_apred u_apred (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .sp_valid       (sp_valid),
    .sp_ready       (sp_ready),
    .sp_desc        (sp_desc),
    .ta_wr_valid    (ta_wr_valid),
    .ta_wr_ready    (ta_wr_ready),
    .ta_wr_addr     (ta_wr_addr),
    .ta_wr_data     (ta_wr_data),
    .unit_end       (unit_end),
    .unit_end_lsb   (unit_end_lsb),
    .tc_start       (tc_start),
    .tc_log2w       (tc_log2w),
    .tc_log2h       (tc_log2h),
    .tc_modes       (tc_modes),
    .tc_row         (tc_row),
    .tc_col         (tc_col),
    .tc_above       (tc_above),
    .tc_left        (tc_left),
    .tc_above_used  (tc_above_used),
    .tc_left_used   (tc_left_used),
    .tc_above_ready (tc_above_ready),
    .tc_left_ready  (tc_left_ready),
    .tc_row_late    (tc_row_late),
    .tc_col_late    (tc_col_late),
    .tc_final       (tc_final),
    .tc_free        (tc_free),
    .tc_busy        (tc_busy),
    .tc_rank_valid  (tc_rank_valid),
    .tc_mode1       (tc_mode1),
    .tc_mode2       (tc_mode2),
    .tc_done        (tc_done),
    .tc_fuse        (tc_fuse),
    .tc_weight1     (tc_weight1),
    .rf_rd_valid    (rf_rd_valid),
    .rf_rd_addr     (rf_rd_addr),
    .rf_rd_grant    (rf_rd_grant),
    .rf_rsp_valid   (rf_rsp_valid),
    .rf_rsp_data    (rf_rsp_data),
    .rs_segs        (rs_segs),
    .pr_claim       (pr_claim),
    .pr_valid       (pr_valid),
    .pr_first       (pr_first),
    .pr_last        (pr_last),
    .pr_desc        (pr_desc),
    .pr_seg_valid   (pr_seg_valid),
    .pr_seg_x4      (pr_seg_x4),
    .pr_seg_y       (pr_seg_y),
    .pr_sample      (pr_sample),
    .rc_valid       (rc_valid),
    .rc_seg_valid   (rc_seg_valid),
    .rc_seg_x4      (rc_seg_x4),
    .rc_seg_y       (rc_seg_y),
    .rc_sample      (rc_sample)
  );

  ipred_itx u_itx (
    .clk      (clk),
    .rst      (rst),
    .scan_en  (scan_en),
    .tx_valid (tx_valid),
    .tx_ready (tx_ready),
    .tx_data  (tx_data),
    .tx_first (tx_first),
    .tx_log2w (tx_log2w),
    .tx_log2h (tx_log2h),
    .tx_trh   (tx_trh),
    .tx_trv   (tx_trv),
    .rs_valid (rs_valid),
    .rs_ready (rs_ready),
    .rs_data  (rs_data),
    .rs_last  (rs_last)
  );

  ipred_recon u_recon (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .rs_valid     (rs_valid),
    .rs_ready     (rs_ready),
    .rs_data      (rs_data),
    .rs_last      (rs_last),
    .rs_segs      (rs_segs),
    .pr_claim     (pr_claim),
    .pr_valid     (pr_valid),
    .pr_first     (pr_first),
    .pr_last      (pr_last),
    .pr_desc      (pr_desc),
    .pr_seg_valid (pr_seg_valid),
    .pr_seg_x4    (pr_seg_x4),
    .pr_seg_y     (pr_seg_y),
    .pr_sample    (pr_sample),
    .rc_valid     (rc_valid),
    .rc_seg_valid (rc_seg_valid),
    .rc_seg_x4    (rc_seg_x4),
    .rc_seg_y     (rc_seg_y),
    .rc_sample    (rc_sample),
    .done_valid   (done_valid),
    .done_desc    (done_desc),
    .bk_rd_valid  (bk_rd_valid),
    .bk_rd_ready  (bk_rd_ready),
    .bk_rd_x4     (bk_rd_x4),
    .bk_rd_y      (bk_rd_y),
    .bk_rsp_valid (bk_rsp_valid),
    .bk_rsp_data  (bk_rsp_data),
    .rf_rd_valid  (rf_rd_valid),
    .rf_rd_addr   (rf_rd_addr),
    .rf_rd_grant  (rf_rd_grant),
    .rf_rsp_valid (rf_rsp_valid),
    .rf_rsp_data  (rf_rsp_data)
  );

endmodule
