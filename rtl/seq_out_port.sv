// ============================================================================
// seq_out_port.sv
// Registered valid/ready output port with skid register
// ============================================================================

module seq_out_port #(
  parameter int WIDTH = 8,
  parameter int SIDE  = 1
) (
  input  logic             clk,
  input  logic             rst,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  input  logic [SIDE-1:0]  in_side,

  output logic             port_valid,
  input  logic             port_ready,
  output logic [WIDTH-1:0] port_data,

  output logic             sent,
  output logic [SIDE-1:0]  sent_side
);

  logic             out_valid_q;
  logic [WIDTH-1:0] out_data_q;
  logic [SIDE-1:0]  out_side_q;
  logic             skid_valid_q;
  logic [WIDTH-1:0] skid_data_q;
  logic [SIDE-1:0]  skid_side_q;
  logic             advance;
  logic             accept;

  // The port's ready only enables these registers, which keeps the input
  // path to one gate and a mux.
  assign advance  = !out_valid_q || port_ready;
  assign in_ready = !skid_valid_q;
  assign accept   = in_valid && !skid_valid_q;

  // Output register
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid_q <= 1'b0;
      out_data_q  <= '0;
      out_side_q  <= '0;
    end else if (advance) begin
      if (skid_valid_q) begin
        out_valid_q <= 1'b1;
        out_data_q  <= skid_data_q;
        out_side_q  <= skid_side_q;
      end else begin
        out_valid_q <= in_valid;
        if (in_valid) begin
          out_data_q <= in_data;
          out_side_q <= in_side;
        end
      end
    end
  end

  // Skid register
  always_ff @(posedge clk) begin
    if (rst) begin
      skid_valid_q <= 1'b0;
    end else if (advance) begin
      skid_valid_q <= 1'b0;
    end else if (accept) begin
      skid_valid_q <= 1'b1;
    end
  end

  // The skid register samples while empty, so the port's ready does not
  // reach it. Its data counts only once skid_valid_q is set.
  always_ff @(posedge clk) begin
    if (!skid_valid_q) begin
      skid_data_q <= in_data;
      skid_side_q <= in_side;
    end
  end

  // Transfer record, one cycle late
  always_ff @(posedge clk) begin
    if (rst) begin
      sent      <= 1'b0;
      sent_side <= '0;
    end else begin
      sent      <= port_valid && port_ready;
      sent_side <= out_side_q;
    end
  end

  // Valid is low from the first edge that sees the synchronized reset
  assign port_valid = out_valid_q && !rst;
  assign port_data  = out_data_q;

endmodule
