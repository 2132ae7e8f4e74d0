// ============================================================================
// m105_requests.sv
// First bank requests after a reset never coincide
// ============================================================================

module m105_requests
  import ipred_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  // Scheduler queue head
  input  logic        head_valid,
  input  logic [1:0]  head_kind,
  input  sp_desc_t    head_desc,

  // Loop side of the descriptor link and SP done
  input  logic        sp_ready,
  input  logic        done_valid,
  input  sp_desc_t    done_desc,

  // Line-buffer client
  input  logic        read_busy,
  input  logic        wb_beat_ready,

  // Reconstruction banks and sample port
  input  logic        bk_rd_ready,
  input  logic        bk_rsp_valid,
  input  logic [39:0] bk_rsp_data,
  input  logic        smp_ready
);

  // ==========================================================================
  // Sequencer parts between SP done and the bank read port
  // ==========================================================================

  logic        sp_valid;
  sp_desc_t    sp_desc;
  logic        output_done;
  logic        read_start;
  logic [6:0]  read_unit;
  logic        read_wide;
  logic        wb_start;
  logic [6:0]  wb_unit;
  logic [15:0] wb_covered;
  logic        wb_busy;
  logic        wb_reading;
  logic        sched_busy;
  logic        head_pop;

  seq_sched #(
    .OUT_DEPTH (4)
  ) u_sched (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (1'b0),
    .head_valid  (head_valid),
    .head_kind   (head_kind),
    .head_desc   (head_desc),
    .head_pop    (head_pop),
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

  logic        wb_rd_valid;
  logic        wb_rd_ready;
  logic [3:0]  wb_rd_x4;
  logic [5:0]  wb_rd_y;
  logic        wb_word_valid;
  logic [39:0] wb_word;
  logic        wb_word_pop;
  logic        wb_beat_valid;
  logic [79:0] wb_beat;
  logic        wb_beat_last;
  logic        wb_beat_unit_last;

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

  logic        out_rd_valid;
  logic        out_rd_ready;
  logic [3:0]  out_rd_x4;
  logic [5:0]  out_rd_y;
  logic [14:0] out_rd_tag;
  logic        out_word_valid;
  logic [39:0] out_word;
  logic [14:0] out_word_tag;
  logic        out_word_pop;
  logic        bk_rd_valid;
  logic [3:0]  bk_rd_x4;
  logic [5:0]  bk_rd_y;
  logic        bank_busy;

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

  logic        smp_beat_valid;
  logic        smp_beat_ready;
  logic [95:0] smp_beat;
  logic [1:0]  smp_side;
  logic        out_busy;
  logic        smp_valid;
  logic [95:0] smp_data;
  logic        smp_sent;
  logic [1:0]  smp_sent_side;

  seq_out u_out (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (1'b0),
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
  // Start
  // ==========================================================================

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (rst);
    end
  end

  // ==========================================================================
  // Environment (specification, section 5)
  // ==========================================================================

  // The loop signals done once for each descriptor that it accepted, in a
  // later cycle
  logic [3:0] in_loop;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_loop <= '0;
    end else begin
      in_loop <= in_loop + 4'(sp_valid && sp_ready) - 4'(done_valid);
    end
  end

`ifndef DROP_ENVIRONMENT
  always_comb begin
    if (started && done_valid) begin
      assume (in_loop != 4'd0);
    end
  end
`endif

  // Reconstruction answers each accepted bank read once, in a later cycle
  logic [2:0] outstanding;

  always_ff @(posedge clk) begin
    if (rst) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding + 3'(bk_rd_valid && bk_rd_ready) - 3'(bk_rsp_valid);
    end
  end

  always_comb begin
    if (started && bk_rsp_valid) begin
      assume (outstanding != 3'd0);
    end
  end

  // ==========================================================================
  // Check
  // ==========================================================================

  logic requested;

  always_ff @(posedge clk) begin
    if (rst) begin
      requested <= 1'b0;
    end else if (out_rd_valid || wb_rd_valid) begin
      requested <= 1'b1;
    end
  end

  always_comb begin
    if (started && !requested) begin
      assert (!(out_rd_valid && wb_rd_valid));
    end
  end

endmodule
