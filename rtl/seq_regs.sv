// ============================================================================
// seq_regs.sv
// Core half of the registers and their handshake
// ============================================================================

module seq_regs
  import ipred_pkg::*;
(
  input  logic                clk,
  input  logic                rst,

  // ENABLE from the APB domain
  input  logic                ctrl_enable,
  output logic                enabled,

  // Events and state of the core
  input  logic [ERR_BITS-1:0] err_set,
  input  logic                cu_sent,
  input  logic                unit_written,
  input  logic                busy,

  // Request from the APB domain, with held operation fields
  input  logic                req,
  input  logic                op_write,
  input  logic [1:0]          op_reg,
  input  logic [ERR_BITS-1:0] op_clear,
  output logic                ack,
  output logic [15:0]         resp
);

  localparam logic [1:0] REG_STATUS = 2'd0;
  localparam logic [1:0] REG_ERROR  = 2'd1;
  localparam logic [1:0] REG_UNITS  = 2'd2;

  logic                req_seen;
  logic                serve;
  logic                busy_q;
  logic [ERR_BITS-1:0] errors;
  logic [ERR_BITS-1:0] clear;
  logic [15:0]         units;
  logic [15:0]         cus;

  sync_2ff u_enable_sync (
    .clk (clk),
    .rst (rst),
    .d   (ctrl_enable),
    .q   (enabled)
  );

  sync_2ff u_req_sync (
    .clk (clk),
    .rst (rst),
    .d   (req),
    .q   (req_seen)
  );

  // Four-phase handshake with held operation fields
  assign serve = req_seen && !ack;
  assign clear = (serve && op_write) ? op_clear : '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      ack <= 1'b0;
    end else if (serve) begin
      ack <= 1'b1;
    end else if (!req_seen) begin
      ack <= 1'b0;
    end
  end

  // The answer is not reset, because a reset right after the acknowledge may
  // still let the APB side take it, and it must then be the value served.
  always_ff @(posedge clk) begin
    if (serve) begin
      case (op_reg)
        REG_STATUS: resp <= {14'd0, busy_q, enabled};
        REG_ERROR:  resp <= 16'(errors);
        REG_UNITS:  resp <= units;
        default:    resp <= cus;
      endcase
    end
  end

  // Sticky flags and counters
  always_ff @(posedge clk) begin
    if (rst) begin
      errors <= '0;
      units  <= '0;
      cus    <= '0;
      busy_q <= 1'b0;
    end else begin
      errors <= (errors & ~clear) | err_set;
      busy_q <= busy;
      if (unit_written) begin
        units <= units + 16'd1;
      end
      if (cu_sent) begin
        cus <= cus + 16'd1;
      end
    end
  end

endmodule
