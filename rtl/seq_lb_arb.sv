// ============================================================================
// seq_lb_arb.sv
// Line-buffer request merge, write bursts kept whole
// ============================================================================

module seq_lb_arb (
  input  logic        clk,
  input  logic        rst,

  // Read commands
  input  logic        read_valid,
  output logic        read_ready,
  input  logic [79:0] read_data,

  // Write-back beats
  input  logic        wb_valid,
  output logic        wb_ready,
  input  logic [79:0] wb_data,
  input  logic        wb_last,
  input  logic        wb_unit_last,

  // Request port
  output logic        req_valid,
  input  logic        req_ready,
  output logic [79:0] req_data,
  output logic [1:0]  req_side
);

  logic burst;
  logic pick_wb;

  // A write command holds the port until its last data beat
  assign pick_wb    = burst || !read_valid;
  assign req_valid  = pick_wb ? wb_valid : read_valid;
  assign req_data   = pick_wb ? wb_data : read_data;
  assign req_side   = pick_wb ? {1'b0, wb_unit_last} : 2'b10;
  assign read_ready = req_ready && !pick_wb;
  assign wb_ready   = req_ready && pick_wb;

  always_ff @(posedge clk) begin
    if (rst) begin
      burst <= 1'b0;
    end else if (wb_valid && wb_ready) begin
      burst <= !wb_last;
    end
  end

endmodule
