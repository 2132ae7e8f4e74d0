// ============================================================================
// m94_parser.sv
// First SP entry after a reset opens a unit
// ============================================================================

module m94_parser
  import ipred_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         enable,
  input  logic         beat_valid,
  input  logic [2:0]   beat_kind,
  input  logic [127:0] beat_data,
  input  logic         queue_full,
  input  logic         tx_ready
);

  localparam logic [1:0] ENTRY_SP = 2'd0;

  logic         beat_pop;
  logic         queue_push;
  logic [1:0]   queue_kind;
  sp_desc_t     queue_desc;
  logic         tx_valid;
  logic [127:0] tx_data;
  logic         tx_first;
  logic [1:0]   tx_log2w;
  logic [1:0]   tx_log2h;
  logic [1:0]   tx_trh;
  logic [1:0]   tx_trv;
  logic         err_kind;
  logic         err_cu;
  logic         err_extra;
  logic         err_short;
  logic         err_unit;
  logic         busy;

  seq_parser u_parser (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (1'b0),
    .enable     (enable),
    .beat_valid (beat_valid),
    .beat_kind  (beat_kind),
    .beat_data  (beat_data),
    .beat_pop   (beat_pop),
    .queue_push (queue_push),
    .queue_kind (queue_kind),
    .queue_desc (queue_desc),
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
    .busy       (busy)
  );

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
  // Checks
  // ==========================================================================

  logic sp_pushed;

  always_ff @(posedge clk) begin
    if (rst) begin
      sp_pushed <= 1'b0;
    end else if (queue_push && (queue_kind == ENTRY_SP)) begin
      sp_pushed <= 1'b1;
    end
  end

  always_comb begin
    if (started) begin
      assert (!(queue_push && queue_full));
`ifdef BAD_INPUT
      assert (!(queue_push && (queue_kind == ENTRY_SP) && sp_pushed && !queue_desc.unit_first));
`else
      assert (!(queue_push && (queue_kind == ENTRY_SP) && !sp_pushed && !queue_desc.unit_first));
`endif
    end
  end

endmodule
