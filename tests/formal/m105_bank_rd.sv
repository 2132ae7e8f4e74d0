// ============================================================================
// m105_bank_rd.sv
// Bank read port against mutant 104, first request apart
// ============================================================================

module m105_bank_rd (
  input  logic        clk,
  input  logic        rst,
  input  logic        out_req_valid,
  input  logic [3:0]  out_req_x4,
  input  logic [5:0]  out_req_y,
  input  logic [14:0] out_req_meta,
  input  logic        wb_req_valid,
  input  logic [3:0]  wb_req_x4,
  input  logic [5:0]  wb_req_y,
  input  logic        bk_rd_ready,
  input  logic        bk_rsp_valid,
  input  logic [39:0] bk_rsp_data,
  input  logic        out_word_pop,
  input  logic        wb_word_pop
);

  // ==========================================================================
  // Design and mutant on the same inputs
  // ==========================================================================

  typedef struct packed {
    logic        out_req_ready;
    logic        wb_req_ready;
    logic        bk_rd_valid;
    logic [3:0]  bk_rd_x4;
    logic [5:0]  bk_rd_y;
    logic        out_word_valid;
    logic [39:0] out_word_data;
    logic [14:0] out_word_meta;
    logic        wb_word_valid;
    logic [39:0] wb_word_data;
    logic        busy;
  } ports_t;

  ports_t original;
  ports_t mutant;

  seq_bank_rd #(
    .META (15)
  ) u_original (
    .clk            (clk),
    .rst            (rst),
    .out_req_valid  (out_req_valid),
    .out_req_ready  (original.out_req_ready),
    .out_req_x4     (out_req_x4),
    .out_req_y      (out_req_y),
    .out_req_meta   (out_req_meta),
    .wb_req_valid   (wb_req_valid),
    .wb_req_ready   (original.wb_req_ready),
    .wb_req_x4      (wb_req_x4),
    .wb_req_y       (wb_req_y),
    .bk_rd_valid    (original.bk_rd_valid),
    .bk_rd_ready    (bk_rd_ready),
    .bk_rd_x4       (original.bk_rd_x4),
    .bk_rd_y        (original.bk_rd_y),
    .bk_rsp_valid   (bk_rsp_valid),
    .bk_rsp_data    (bk_rsp_data),
    .out_word_valid (original.out_word_valid),
    .out_word_data  (original.out_word_data),
    .out_word_meta  (original.out_word_meta),
    .out_word_pop   (out_word_pop),
    .wb_word_valid  (original.wb_word_valid),
    .wb_word_data   (original.wb_word_data),
    .wb_word_pop    (wb_word_pop),
    .busy           (original.busy)
  );

  seq_bank_rd_m104 #(
    .META (15)
  ) u_mutant (
    .clk            (clk),
    .rst            (rst),
    .out_req_valid  (out_req_valid),
    .out_req_ready  (mutant.out_req_ready),
    .out_req_x4     (out_req_x4),
    .out_req_y      (out_req_y),
    .out_req_meta   (out_req_meta),
    .wb_req_valid   (wb_req_valid),
    .wb_req_ready   (mutant.wb_req_ready),
    .wb_req_x4      (wb_req_x4),
    .wb_req_y       (wb_req_y),
    .bk_rd_valid    (mutant.bk_rd_valid),
    .bk_rd_ready    (bk_rd_ready),
    .bk_rd_x4       (mutant.bk_rd_x4),
    .bk_rd_y        (mutant.bk_rd_y),
    .bk_rsp_valid   (bk_rsp_valid),
    .bk_rsp_data    (bk_rsp_data),
    .out_word_valid (mutant.out_word_valid),
    .out_word_data  (mutant.out_word_data),
    .out_word_meta  (mutant.out_word_meta),
    .out_word_pop   (out_word_pop),
    .wb_word_valid  (mutant.wb_word_valid),
    .wb_word_data   (mutant.wb_word_data),
    .wb_word_pop    (wb_word_pop),
    .busy           (mutant.busy)
  );

  // ==========================================================================
  // Start
  // ==========================================================================

  // Both copies start from one arbitrary state, and the first cycle is a
  // reset
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (rst);
      assume (u_original.bk_rd_valid == u_mutant.bk_rd_valid);
      assume (u_original.bk_rd_x4 == u_mutant.bk_rd_x4);
      assume (u_original.bk_rd_y == u_mutant.bk_rd_y);
      assume (u_original.prefer_wb == u_mutant.prefer_wb);
      assume (u_original.alloc_ptr == u_mutant.alloc_ptr);
      assume (u_original.fill_ptr == u_mutant.fill_ptr);
      assume (u_original.head_ptr == u_mutant.head_ptr);
      assume (u_original.used == u_mutant.used);
      assume (u_original.slot_full == u_mutant.slot_full);
      assume (u_original.slot_wb == u_mutant.slot_wb);
      assume (u_original.slot_meta == u_mutant.slot_meta);
      assume (u_original.slot_data == u_mutant.slot_data);
    end
  end

  // ==========================================================================
  // Environment
  // ==========================================================================

  // The two requesters never raise their first requests after a reset in
  // one cycle. This is proved on the requesters by m105_requests.
  logic requested;

  always_ff @(posedge clk) begin
    if (rst) begin
      requested <= 1'b0;
    end else if (out_req_valid || wb_req_valid) begin
      requested <= 1'b1;
    end
  end

`ifndef DROP_ENVIRONMENT
  always_comb begin
    if (started && !requested) begin
      assume (!(out_req_valid && wb_req_valid));
    end
  end
`endif

  // Reconstruction answers each accepted bank read once, in a later cycle
  // (specification, section 5)
  logic [2:0] outstanding;

  always_ff @(posedge clk) begin
    if (rst) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding + 3'(original.bk_rd_valid && bk_rd_ready) - 3'(bk_rsp_valid);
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

  always_comb begin
    if (started) begin
      assert (original == mutant);
    end
  end

endmodule
