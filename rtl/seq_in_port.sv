// ============================================================================
// seq_in_port.sv
// Registered valid/ready input port with credit queue
// ============================================================================

module seq_in_port #(
  parameter int WIDTH    = 8,
  parameter int PTR_BITS = 1
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  input  logic             port_valid,
  output logic             port_ready,
  input  logic [WIDTH-1:0] port_data,

  // Admission of one presented beat at a time, after a look at it
  input  logic             gate,
  input  logic             admit,
  output logic [WIDTH-1:0] presented,

  output logic             beat_valid,
  output logic [WIDTH-1:0] beat_data,
  input  logic             beat_pop
);

  localparam int DEPTH = 1 << PTR_BITS;

  typedef logic [WIDTH-1:0] beat_t;

  logic                valid_q;
  logic                offered_q;
  logic                ready_q;
  beat_t               data_q;
  logic                taken;
  logic                waiting;
  logic                open;
  logic [PTR_BITS:0]   count;
  logic [PTR_BITS+1:0] committed;
  logic                unused_full;

  // Edge registers
  always_ff @(posedge clk) begin
    data_q <= port_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q   <= 1'b0;
      offered_q <= 1'b0;
      ready_q   <= 1'b0;
    end else begin
      valid_q   <= port_valid;
      offered_q <= port_ready;
      ready_q   <= open && (committed < (PTR_BITS+2)'(DEPTH));
    end
  end

  // Ready is low from the first edge that sees the synchronized reset
  assign port_ready = ready_q && !rst;
  assign taken      = valid_q && offered_q;

  // Ready is a register, so credit covers the beat in the edge register and
  // the one that the present ready can still admit.
  assign committed = (PTR_BITS+2)'(count) + (PTR_BITS+2)'(taken) + (PTR_BITS+2)'(port_ready);

  // A source holds a beat until it is taken, so a beat that the edge
  // register holds untaken is still on the port. Under the gate, ready rises
  // for one cycle only, and only for such a beat that the user admits.
  assign waiting   = valid_q && !offered_q;
  assign open      = !gate || (waiting && admit && !port_ready);
  assign presented = data_q;

  seq_fifo #(
    .T        (beat_t),
    .PTR_BITS (PTR_BITS)
  ) u_queue (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .push       (taken),
    .push_data  (data_q),
    .pop        (beat_pop),
    .head_valid (beat_valid),
    .head_data  (beat_data),
    .full       (unused_full),
    .count      (count)
  );

endmodule
