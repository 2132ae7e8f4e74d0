// ============================================================================
// ipred_seq.sv
// Parser, SP scheduling, line-buffer client, output and registers
// ============================================================================

module ipred_seq
  import ipred_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         apb_clk,
  input  logic         prst,
  input  logic         core_rst_apb,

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

  // SP descriptors
  output logic         sp_valid,
  input  logic         sp_ready,
  output sp_desc_t     sp_desc,

  // Transform input
  output logic         tx_valid,
  input  logic         tx_ready,
  output logic [127:0] tx_data,
  output logic         tx_first,
  output logic [1:0]   tx_log2w,
  output logic [1:0]   tx_log2h,
  output logic [1:0]   tx_trh,
  output logic [1:0]   tx_trv,

  // SP done
  input  logic         done_valid,
  input  sp_desc_t     done_desc,

  // Bank read
  output logic         bk_rd_valid,
  input  logic         bk_rd_ready,
  output logic [3:0]   bk_rd_x4,
  output logic [5:0]   bk_rd_y,
  input  logic         bk_rsp_valid,
  input  logic [39:0]  bk_rsp_data,

  // Above-line write
  output logic         ta_wr_valid,
  input  logic         ta_wr_ready,
  output logic [6:0]   ta_wr_addr,
  output logic [39:0]  ta_wr_data,

  // Unit ended, with bit 0 of its column
  output logic         unit_end,
  output logic         unit_end_lsb
);

  // SPs between release and their last sample beat, and done queue depth
  localparam int OUT_DEPTH = 4;

  typedef struct packed {
    logic [1:0] kind;
    sp_desc_t   desc;
  } entry_t;

  // ==========================================================================
  // Coefficient input
  // ==========================================================================

  logic         beat_valid;
  logic [130:0] beat;
  logic         beat_pop;
  logic [130:0] presented;
  logic         enabled;

  // Bits 156 to 128 are in no beat format
  logic unused_coef_bits;
  assign unused_coef_bits = ^coef_data[156:128];

  // While ENABLE is low each beat is looked at before it is taken, so that a
  // unit header stays on the port
  logic unused_presented_data;
  assign unused_presented_data = ^presented[127:0];

  seq_in_port #(
    .WIDTH    (131),
    .PTR_BITS (1)
  ) u_coef_port (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .port_valid (coef_valid),
    .port_ready (coef_ready),
    .port_data  ({coef_data[159:157], coef_data[127:0]}),
    .gate       (!enabled),
    .admit      (presented[130:128] != KIND_UNIT),
    .presented  (presented),
    .beat_valid (beat_valid),
    .beat_data  (beat),
    .beat_pop   (beat_pop)
  );

  // ==========================================================================
  // Parser and scheduler
  // ==========================================================================

  logic       parser_busy;
  logic       err_kind;
  logic       err_cu;
  logic       err_extra;
  logic       err_short;
  logic       err_unit;
  logic       err_lb;
  entry_t     queue_in;
  entry_t     queue_head;
  logic       queue_push;
  logic       queue_pop;
  logic       queue_valid;
  logic       queue_full;
  logic [2:0] unused_queue_count;

  seq_parser u_parser (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .enable     (enabled),
    .beat_valid (beat_valid),
    .beat_kind  (beat[130:128]),
    .beat_data  (beat[127:0]),
    .beat_pop   (beat_pop),
    .queue_push (queue_push),
    .queue_kind (queue_in.kind),
    .queue_desc (queue_in.desc),
    .queue_full (queue_full),
    .tx_valid   (tx_valid),
    .tx_ready   (tx_ready),
    .tx_data    (tx_data),
    .tx_first   (tx_first),
    .tx_log2w   (tx_log2w),
    .tx_log2h   (tx_log2h),
    .tx_trh     (tx_trh),
    .tx_trv     (tx_trv),
    .err_kind   (err_kind),
    .err_cu     (err_cu),
    .err_extra  (err_extra),
    .err_short  (err_short),
    .err_unit   (err_unit),
    .busy       (parser_busy)
  );

  seq_fifo #(
    .T        (entry_t),
    .PTR_BITS (2)
  ) u_queue (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .push       (queue_push),
    .push_data  (queue_in),
    .pop        (queue_pop),
    .head_valid (queue_valid),
    .head_data  (queue_head),
    .full       (queue_full),
    .count      (unused_queue_count)
  );

  logic        sched_busy;
  logic        output_done;
  logic        read_start;
  logic [6:0]  read_unit;
  logic        read_wide;
  logic        read_busy;
  logic        wb_start;
  logic [6:0]  wb_unit;
  logic [15:0] wb_covered;
  logic        wb_busy;
  logic        wb_reading;

  seq_sched #(
    .OUT_DEPTH (OUT_DEPTH)
  ) u_sched (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .head_valid  (queue_valid),
    .head_kind   (queue_head.kind),
    .head_desc   (queue_head.desc),
    .head_pop    (queue_pop),
    .sp_valid    (sp_valid),
    .sp_ready    (sp_ready),
    .sp_desc     (sp_desc),
    .done_valid  (done_valid),
    .output_done (output_done),
    .read_start  (read_start),
    .read_unit   (read_unit),
    .read_wide   (read_wide),
    .read_busy   (read_busy),
    .wb_start    (wb_start),
    .wb_unit     (wb_unit),
    .wb_covered  (wb_covered),
    .wb_busy     (wb_busy),
    .wb_reading  (wb_reading),
    .busy        (sched_busy)
  );

  // A unit without SPs can end while its own reads still run, so the pulse
  // for the loop's corner copy waits for them
  logic end_waiting;

  always_ff @(posedge clk) begin
    if (rst) begin
      unit_end     <= 1'b0;
      unit_end_lsb <= 1'b0;
      end_waiting  <= 1'b0;
    end else begin
      unit_end    <= (wb_start || end_waiting) && !read_busy;
      end_waiting <= (wb_start || end_waiting) && read_busy;
      if (wb_start) begin
        unit_end_lsb <= wb_unit[0];
      end
    end
  end

  // ==========================================================================
  // Line-buffer client
  // ==========================================================================

  logic        read_cmd_valid;
  logic        read_cmd_ready;
  logic [79:0] read_cmd;
  logic        read_cmd_sent;
  logic        rsp_valid;
  logic [79:0] rsp_beat;
  logic        rsp_pop;
  logic [79:0] unused_rsp_presented;
  logic        wb_rd_valid;
  logic        wb_rd_ready;
  logic [3:0]  wb_rd_x4;
  logic [5:0]  wb_rd_y;
  logic        wb_word_valid;
  logic [39:0] wb_word;
  logic        wb_word_pop;
  logic        wb_beat_valid;
  logic        wb_beat_ready;
  logic [79:0] wb_beat;
  logic        wb_beat_last;
  logic        wb_beat_unit_last;
  logic        lb_valid;
  logic        lb_ready;
  logic [79:0] lb_beat;
  logic [1:0]  lb_side;
  logic        lb_sent;
  logic [1:0]  lb_sent_side;
  logic        unit_written;

  seq_in_port #(
    .WIDTH    (80),
    .PTR_BITS (1)
  ) u_lb_rsp_port (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .port_valid (lb_rsp_valid),
    .port_ready (lb_rsp_ready),
    .port_data  (lb_rsp_data),
    .gate       (1'b0),
    .admit      (1'b1),
    .presented  (unused_rsp_presented),
    .beat_valid (rsp_valid),
    .beat_data  (rsp_beat),
    .beat_pop   (rsp_pop)
  );

  seq_lb_read u_lb_read (
    .clk         (clk),
    .rst         (rst),
    .start       (read_start),
    .start_unit  (read_unit),
    .start_wide  (read_wide),
    .busy        (read_busy),
    .cmd_valid   (read_cmd_valid),
    .cmd_ready   (read_cmd_ready),
    .cmd_data    (read_cmd),
    .cmd_sent    (read_cmd_sent),
    .rsp_valid   (rsp_valid),
    .rsp_data    (rsp_beat),
    .rsp_pop     (rsp_pop),
    .ta_wr_valid (ta_wr_valid),
    .ta_wr_ready (ta_wr_ready),
    .ta_wr_addr  (ta_wr_addr),
    .ta_wr_data  (ta_wr_data),
    .err_lb      (err_lb)
  );

  seq_wb u_wb (
    .clk            (clk),
    .rst            (rst),
    .start          (wb_start),
    .start_unit     (wb_unit),
    .start_covered  (wb_covered),
    .busy           (wb_busy),
    .reading        (wb_reading),
    .rd_valid       (wb_rd_valid),
    .rd_ready       (wb_rd_ready),
    .rd_x4          (wb_rd_x4),
    .rd_y           (wb_rd_y),
    .word_valid     (wb_word_valid),
    .word_data      (wb_word),
    .word_pop       (wb_word_pop),
    .beat_valid     (wb_beat_valid),
    .beat_ready     (wb_beat_ready),
    .beat_data      (wb_beat),
    .beat_last      (wb_beat_last),
    .beat_unit_last (wb_beat_unit_last)
  );

  seq_lb_arb u_lb_arb (
    .clk          (clk),
    .rst          (rst),
    .read_valid   (read_cmd_valid),
    .read_ready   (read_cmd_ready),
    .read_data    (read_cmd),
    .wb_valid     (wb_beat_valid),
    .wb_ready     (wb_beat_ready),
    .wb_data      (wb_beat),
    .wb_last      (wb_beat_last),
    .wb_unit_last (wb_beat_unit_last),
    .req_valid    (lb_valid),
    .req_ready    (lb_ready),
    .req_data     (lb_beat),
    .req_side     (lb_side)
  );

  seq_out_port #(
    .WIDTH (80),
    .SIDE  (2)
  ) u_lb_req_port (
    .clk        (clk),
    .rst        (rst),
    .in_valid   (lb_valid),
    .in_ready   (lb_ready),
    .in_data    (lb_beat),
    .in_side    (lb_side),
    .port_valid (lb_req_valid),
    .port_ready (lb_req_ready),
    .port_data  (lb_req_data),
    .sent       (lb_sent),
    .sent_side  (lb_sent_side)
  );

  assign read_cmd_sent = lb_sent && lb_sent_side[1];
  assign unit_written  = lb_sent && lb_sent_side[0];

  // ==========================================================================
  // Bank reads and sample output
  // ==========================================================================

  logic        out_rd_valid;
  logic        out_rd_ready;
  logic [3:0]  out_rd_x4;
  logic [5:0]  out_rd_y;
  logic [14:0] out_rd_tag;
  logic        out_word_valid;
  logic [39:0] out_word;
  logic [14:0] out_word_tag;
  logic        out_word_pop;
  logic        bank_busy;
  logic        out_busy;
  logic        smp_beat_valid;
  logic        smp_beat_ready;
  logic [95:0] smp_beat;
  logic [1:0]  smp_side;
  logic        smp_sent;
  logic [1:0]  smp_sent_side;

  seq_bank_rd #(
    .META (15)
  ) u_bank_rd (
    .clk            (clk),
    .rst            (rst),
    .out_req_valid  (out_rd_valid),
    .out_req_ready  (out_rd_ready),
    .out_req_x4     (out_rd_x4),
    .out_req_y      (out_rd_y),
    .out_req_meta   (out_rd_tag),
    .wb_req_valid   (wb_rd_valid),
    .wb_req_ready   (wb_rd_ready),
    .wb_req_x4      (wb_rd_x4),
    .wb_req_y       (wb_rd_y),
    .bk_rd_valid    (bk_rd_valid),
    .bk_rd_ready    (bk_rd_ready),
    .bk_rd_x4       (bk_rd_x4),
    .bk_rd_y        (bk_rd_y),
    .bk_rsp_valid   (bk_rsp_valid),
    .bk_rsp_data    (bk_rsp_data),
    .out_word_valid (out_word_valid),
    .out_word_data  (out_word),
    .out_word_meta  (out_word_tag),
    .out_word_pop   (out_word_pop),
    .wb_word_valid  (wb_word_valid),
    .wb_word_data   (wb_word),
    .wb_word_pop    (wb_word_pop),
    .busy           (bank_busy)
  );

  seq_out u_out (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .done_valid (done_valid),
    .done_desc  (done_desc),
    .req_valid  (out_rd_valid),
    .req_ready  (out_rd_ready),
    .req_x4     (out_rd_x4),
    .req_y      (out_rd_y),
    .req_meta   (out_rd_tag),
    .word_valid (out_word_valid),
    .word_data  (out_word),
    .word_meta  (out_word_tag),
    .word_pop   (out_word_pop),
    .beat_valid (smp_beat_valid),
    .beat_ready (smp_beat_ready),
    .beat_data  (smp_beat),
    .beat_side  (smp_side),
    .busy       (out_busy)
  );

  seq_out_port #(
    .WIDTH (96),
    .SIDE  (2)
  ) u_smp_port (
    .clk        (clk),
    .rst        (rst),
    .in_valid   (smp_beat_valid),
    .in_ready   (smp_beat_ready),
    .in_data    (smp_beat),
    .in_side    (smp_side),
    .port_valid (smp_valid),
    .port_ready (smp_ready),
    .port_data  (smp_data),
    .sent       (smp_sent),
    .sent_side  (smp_sent_side)
  );

  assign output_done = smp_sent && smp_sent_side[1];

  // ==========================================================================
  // Registers
  // ==========================================================================

  logic                ctrl_enable;
  logic                req;
  logic                op_write;
  logic [1:0]          op_reg;
  logic [ERR_BITS-1:0] op_clear;
  logic                ack;
  logic [15:0]         resp;
  logic [ERR_BITS-1:0] err_set;
  logic                busy;

  always_comb begin
    err_set            = '0;
    err_set[ERR_KIND]  = err_kind;
    err_set[ERR_CU]    = err_cu;
    err_set[ERR_EXTRA] = err_extra;
    err_set[ERR_SHORT] = err_short;
    err_set[ERR_UNIT]  = err_unit;
    err_set[ERR_LB]    = err_lb;
  end

  assign busy = parser_busy || queue_valid || sched_busy || read_busy || wb_busy
             || bank_busy || out_busy || smp_valid || lb_req_valid;

  seq_regs u_regs (
    .clk          (clk),
    .rst          (rst),
    .ctrl_enable  (ctrl_enable),
    .enabled      (enabled),
    .err_set      (err_set),
    .cu_sent      (smp_sent && smp_sent_side[0]),
    .unit_written (unit_written),
    .busy         (busy),
    .req          (req),
    .op_write     (op_write),
    .op_reg       (op_reg),
    .op_clear     (op_clear),
    .ack          (ack),
    .resp         (resp)
  );

  seq_apb u_apb (
    .pclk        (apb_clk),
    .prst        (prst),
    .core_rst    (core_rst_apb),
    .paddr       (paddr),
    .psel        (psel),
    .penable     (penable),
    .pwrite      (pwrite),
    .pwdata      (pwdata),
    .prdata      (prdata),
    .pready      (pready),
    .pslverr     (pslverr),
    .ctrl_enable (ctrl_enable),
    .req         (req),
    .op_write    (op_write),
    .op_reg      (op_reg),
    .op_clear    (op_clear),
    .ack         (ack),
    .resp        (resp)
  );

endmodule
