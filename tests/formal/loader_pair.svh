// ============================================================================
// loader_pair.svh
// Reference loader and a mutant on shared inputs
// ============================================================================

// The harness that includes this defines LOADER_MUTANT and drives desc.

  localparam int SEGS = LANES / 4;

  typedef struct packed {
    logic                  sp_ready;
    sp_desc_t              cur_desc;
    logic [1:0]            cur_tag;
    logic [6:0]            cur_length;
    logic [17:0]           avail_row;
    logic [17:0]           avail_col;
    logic [3:0]            rf_rd_valid;
    logic [3:0][7:0]       rf_rd_addr;
    logic                  above_read;
    logic [6:0]            above_addr;
    logic                  left_read;
    logic [6:0]            left_addr;
    logic                  left_half;
    logic                  copy;
    logic                  copy_waited;
    logic [3:0]            event_valid;
    logic [3:0][5:0]       event_x4;
    logic [3:0][7:0]       event_y;
    logic [3:0][3:0][9:0]  event_data;
    logic                  shift_col;
    logic                  subst_start;
    logic                  subst_start_line;
    logic                  tc_start;
    logic [7:0]            tc_above_ready;
    logic [7:0]            tc_left_ready;
    logic [68:0]           tc_row_late;
    logic [68:0]           tc_col_late;
    logic                  tc_final;
  } ports_t;

  ports_t   original;
  ports_t   mutant;
  sp_desc_t desc;

  // ==========================================================================
  // Start
  // ==========================================================================

  // The first cycle is a reset, from a start of zeros
  logic started = 1'b0;
  logic reset;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  assign reset = rst || !started;

  // The capture position stages have no reset and start from free values,
  // independently in each copy. Three cycles shift them out.
  logic [1:0] shifts = 2'd0;
  logic       filled;

  always_ff @(posedge clk) begin
    if (shifts != 2'd3) begin
      shifts <= shifts + 2'd1;
    end
  end

  assign filled = (shifts == 2'd3);

  // ==========================================================================
  // Design and mutant on the same inputs
  // ==========================================================================

  apred_loader #(
    .SEGS (SEGS)
  ) u_original (
    .clk              (clk),
    .rst              (reset),
    .scan_en          (1'b0),
    .sp_valid         (sp_valid),
    .sp_ready         (original.sp_ready),
    .sp_desc          (desc),
    .unit_end         (unit_end),
    .unit_end_lsb     (unit_end_lsb),
    .cur_desc         (original.cur_desc),
    .cur_tag          (original.cur_tag),
    .cur_length       (original.cur_length),
    .avail_row        (original.avail_row),
    .avail_col        (original.avail_col),
    .rf_rd_valid      (original.rf_rd_valid),
    .rf_rd_addr       (original.rf_rd_addr),
    .rf_rd_grant      (rf_rd_grant),
    .rf_rsp_valid     (rf_rsp_valid),
    .rf_rsp_data      (rf_rsp_data),
    .above_read       (original.above_read),
    .above_addr       (original.above_addr),
    .above_data       (above_data),
    .left_read        (original.left_read),
    .left_addr        (original.left_addr),
    .left_data        (left_data),
    .left_copy_data   (left_copy_data),
    .left_half        (original.left_half),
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
    .copy             (original.copy),
    .copy_waited      (original.copy_waited),
    .event_valid      (original.event_valid),
    .event_x4         (original.event_x4),
    .event_y          (original.event_y),
    .event_data       (original.event_data),
    .shift_col        (original.shift_col),
    .subst_start      (original.subst_start),
    .subst_start_line (original.subst_start_line),
    .subst_done       (subst_done),
    .subst_row_write  (subst_row_write),
    .issued_any       (issued_any),
    .issued_tag       (issued_tag),
    .issued_x4        (issued_x4),
    .issued_y         (issued_y),
    .tc_free          (tc_free),
    .tc_busy          (tc_busy),
    .tc_start         (original.tc_start),
    .tc_above_ready   (original.tc_above_ready),
    .tc_left_ready    (original.tc_left_ready),
    .tc_row_late      (original.tc_row_late),
    .tc_col_late      (original.tc_col_late),
    .tc_final         (original.tc_final)
  );

  `LOADER_MUTANT #(
    .SEGS (SEGS)
  ) u_mutant (
    .clk              (clk),
    .rst              (reset),
    .scan_en          (1'b0),
    .sp_valid         (sp_valid),
    .sp_ready         (mutant.sp_ready),
    .sp_desc          (desc),
    .unit_end         (unit_end),
    .unit_end_lsb     (unit_end_lsb),
    .cur_desc         (mutant.cur_desc),
    .cur_tag          (mutant.cur_tag),
    .cur_length       (mutant.cur_length),
    .avail_row        (mutant.avail_row),
    .avail_col        (mutant.avail_col),
    .rf_rd_valid      (mutant.rf_rd_valid),
    .rf_rd_addr       (mutant.rf_rd_addr),
    .rf_rd_grant      (rf_rd_grant),
    .rf_rsp_valid     (rf_rsp_valid),
    .rf_rsp_data      (rf_rsp_data),
    .above_read       (mutant.above_read),
    .above_addr       (mutant.above_addr),
    .above_data       (above_data),
    .left_read        (mutant.left_read),
    .left_addr        (mutant.left_addr),
    .left_data        (left_data),
    .left_copy_data   (left_copy_data),
    .left_half        (mutant.left_half),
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
    .copy             (mutant.copy),
    .copy_waited      (mutant.copy_waited),
    .event_valid      (mutant.event_valid),
    .event_x4         (mutant.event_x4),
    .event_y          (mutant.event_y),
    .event_data       (mutant.event_data),
    .shift_col        (mutant.shift_col),
    .subst_start      (mutant.subst_start),
    .subst_start_line (mutant.subst_start_line),
    .subst_done       (subst_done),
    .subst_row_write  (subst_row_write),
    .issued_any       (issued_any),
    .issued_tag       (issued_tag),
    .issued_x4        (issued_x4),
    .issued_y         (issued_y),
    .tc_free          (tc_free),
    .tc_busy          (tc_busy),
    .tc_start         (mutant.tc_start),
    .tc_above_ready   (mutant.tc_above_ready),
    .tc_left_ready    (mutant.tc_left_ready),
    .tc_row_late      (mutant.tc_row_late),
    .tc_col_late      (mutant.tc_col_late),
    .tc_final         (mutant.tc_final)
  );

  // ==========================================================================
  // Registers that mutants 93 and 94 leave equal
  // ==========================================================================

  logic same_registers;

  assign same_registers = (u_original.state == u_mutant.state)
                       && (u_original.cur_desc == u_mutant.cur_desc)
                       && (u_original.cur_tag == u_mutant.cur_tag)
                       && (u_original.prev_x4 == u_mutant.prev_x4)
                       && (u_original.prev_y4 == u_mutant.prev_y4)
                       && (u_original.prev_width4 == u_mutant.prev_width4)
                       && (u_original.prev_height4 == u_mutant.prev_height4)
                       && (u_original.prev_log2w == u_mutant.prev_log2w)
                       && (u_original.prev_tag == u_mutant.prev_tag)
                       && (u_original.prev_same_unit == u_mutant.prev_same_unit)
                       && (u_original.capture_mode == u_mutant.capture_mode)
                       && (u_original.shifted == u_mutant.shifted)
                       && (u_original.idle_waited == u_mutant.idle_waited)
                       && (u_original.copy_waited == u_mutant.copy_waited)
                       && (u_original.a_valid == u_mutant.a_valid)
                       && (u_original.a_first == u_mutant.a_first)
                       && (u_original.a_last == u_mutant.a_last)
                       && (u_original.a_tag == u_mutant.a_tag)
                       && (u_original.started_tag == u_mutant.started_tag)
                       && (u_original.finished_tag == u_mutant.finished_tag)
                       && (u_original.left_x4 == u_mutant.left_x4)
                       && (u_original.top_y == u_mutant.top_y)
                       && (u_original.row1_top == u_mutant.row1_top)
                       && (u_original.row3_top == u_mutant.row3_top)
                       && (u_original.col_need == u_mutant.col_need)
                       && (u_original.row_need == u_mutant.row_need)
                       && (u_original.copy_line == u_mutant.copy_line)
                       && (u_original.copy_pending == u_mutant.copy_pending)
                       && (u_original.copy_pending_line == u_mutant.copy_pending_line)
                       && (u_original.next_corner == u_mutant.next_corner)
                       && (u_original.flight_valid == u_mutant.flight_valid)
                       && (u_original.flight_source == u_mutant.flight_source)
                       && (u_original.flight_x4 == u_mutant.flight_x4)
                       && (u_original.flight_y == u_mutant.flight_y)
                       && (u_original.flight_early == u_mutant.flight_early)
                       && (u_original.outstanding == u_mutant.outstanding)
                       && (u_original.outstanding_early == u_mutant.outstanding_early)
                       && (u_original.prev_col_q == u_mutant.prev_col_q)
                       && (u_original.prev_row_q == u_mutant.prev_row_q)
                       && (u_original.setup == u_mutant.setup)
                       && (!filled || (u_original.cap_x4 == u_mutant.cap_x4))
                       && (!filled || (u_original.cap_y == u_mutant.cap_y))
                       && (u_original.col3_open == u_mutant.col3_open)
                       && (u_original.row3_open == u_mutant.row3_open)
                       && (u_original.col3_tail == u_mutant.col3_tail)
                       && (u_original.row3_tail == u_mutant.row3_tail)
                       && (u_original.prep_col_capture == u_mutant.prep_col_capture)
                       && (u_original.prep_row_capture == u_mutant.prep_row_capture)
                       && (u_original.open_any == u_mutant.open_any)
                       && (u_original.tail_any == u_mutant.tail_any)
                       && (u_original.col_last_row == u_mutant.col_last_row)
                       && (u_original.wait_rows == u_mutant.wait_rows)
                       && (u_original.early == u_mutant.early)
                       && (u_original.final_started == u_mutant.final_started)
                       && (u_original.subst3_started == u_mutant.subst3_started)
                       && (u_original.subst3_done == u_mutant.subst3_done)
                       && (u_original.subst1_started == u_mutant.subst1_started)
                       && (u_original.subst1_done == u_mutant.subst1_done)
                       && (u_original.subst_busy == u_mutant.subst_busy)
                       && (u_original.tc_started == u_mutant.tc_started)
                       && (u_original.released == u_mutant.released)
                       && (u_original.tc_above_ready == u_mutant.tc_above_ready)
                       && (u_original.tc_left_ready == u_mutant.tc_left_ready)
                       && (u_original.above_seen == u_mutant.above_seen)
                       && (u_original.left_seen == u_mutant.left_seen);
