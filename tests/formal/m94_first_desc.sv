// ============================================================================
// m94_first_desc.sv
// First descriptor offered after a reset opens a unit
// ============================================================================

module m94_first_desc
  import ipred_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        push,
  input  logic [1:0]  push_kind,
  input  sp_desc_t    push_desc,
  input  logic        sp_ready,
  input  logic        done_valid,
  input  logic        output_done,
  input  logic        read_busy,
  input  logic        wb_busy,
  input  logic        wb_reading
);

  localparam logic [1:0] ENTRY_SP = 2'd0;

  typedef struct packed {
    logic [1:0] kind;
    sp_desc_t   desc;
  } entry_t;

  // ==========================================================================
  // Scheduler queue and scheduler
  // ==========================================================================

  entry_t     queue_in;
  entry_t     queue_head;
  logic       queue_pop;
  logic       queue_valid;
  logic       queue_full;
  logic [2:0] queue_count;

  assign queue_in.kind = push_kind;
  assign queue_in.desc = push_desc;

  seq_fifo #(
    .T        (entry_t),
    .PTR_BITS (2)
  ) u_queue (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (1'b0),
    .push       (push),
    .push_data  (queue_in),
    .pop        (queue_pop),
    .head_valid (queue_valid),
    .head_data  (queue_head),
    .full       (queue_full),
    .count      (queue_count)
  );

  logic        sp_valid;
  sp_desc_t    sp_desc;
  logic        read_start;
  logic [6:0]  read_unit;
  logic        read_wide;
  logic        wb_start;
  logic [6:0]  wb_unit;
  logic [15:0] wb_covered;
  logic        sched_busy;

  seq_sched #(
    .OUT_DEPTH (4)
  ) u_sched (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (1'b0),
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

  // ==========================================================================
  // Start and environment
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

  // The parser pushes only into free entries, and its first SP entry after
  // a reset opens a unit. Both are proved by m94_parser.
  logic sp_pushed;

  always_ff @(posedge clk) begin
    if (rst) begin
      sp_pushed <= 1'b0;
    end else if (push && (push_kind == ENTRY_SP)) begin
      sp_pushed <= 1'b1;
    end
  end

  always_comb begin
    if (started) begin
      assume (!(push && queue_full));
`ifndef DROP_ENVIRONMENT
      assume (!(push && (push_kind == ENTRY_SP) && !sp_pushed && !push_desc.unit_first));
`endif
    end
  end

  // ==========================================================================
  // Check
  // ==========================================================================

  logic accepted;

  always_ff @(posedge clk) begin
    if (rst) begin
      accepted <= 1'b0;
    end else if (sp_valid && sp_ready) begin
      accepted <= 1'b1;
    end
  end

  always_comb begin
    if (started && sp_valid && !accepted) begin
      assert (sp_desc.unit_first);
    end
  end

endmodule
