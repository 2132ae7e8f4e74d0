// ============================================================================
// seq_apb.sv
// APB3 register access in the pclk domain
// ============================================================================

module seq_apb
  import ipred_pkg::*;
(
  input  logic                pclk,
  input  logic                prst,
  input  logic                core_rst,

  // APB3
  input  logic [11:0]         paddr,
  input  logic                psel,
  input  logic                penable,
  input  logic                pwrite,
  input  logic [31:0]         pwdata,
  output logic [31:0]         prdata,
  output logic                pready,
  output logic                pslverr,

  output logic                ctrl_enable,

  // Handshake with the core half
  output logic                req,
  output logic                op_write,
  output logic [1:0]          op_reg,
  output logic [ERR_BITS-1:0] op_clear,
  input  logic                ack,
  input  logic [15:0]         resp
);

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [11:0] ADDR_CTRL   = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_ERROR  = 12'h008;
  localparam logic [11:0] ADDR_UNITS  = 12'h00C;
  localparam logic [11:0] ADDR_CUS    = 12'h010;
  localparam logic [11:0] ADDR_ID     = 12'h014;

  logic        ack_seen;
  logic        ready_q;
  logic        hit_ctrl;
  logic        hit_id;
  logic        hit_core;
  logic [1:0]  core_reg;
  logic        answered;
  logic        finish;
  logic        local_answer;
  logic        start_core;
  logic        core_answer;
  logic        core_pending;
  logic        answer;
  logic [31:0] answer_data;
  logic        answer_error;

  sync_2ff u_ack_sync (
    .clk (pclk),
    .rst (prst),
    .d   (ack),
    .q   (ack_seen)
  );

  // Only ENABLE and the six error flags are writable
  logic unused_wdata;
  assign unused_wdata = ^pwdata[31:ERR_BITS];

  // Decode
  always_comb begin
    hit_ctrl = (paddr == ADDR_CTRL);
    hit_id   = (paddr == ADDR_ID) && !pwrite;
    hit_core = 1'b0;
    core_reg = 2'd0;
    case (paddr)
      ADDR_STATUS: begin
        hit_core = !pwrite;
        core_reg = 2'd0;
      end
      ADDR_ERROR: begin
        hit_core = 1'b1;
        core_reg = 2'd1;
      end
      ADDR_UNITS: begin
        hit_core = !pwrite;
        core_reg = 2'd2;
      end
      ADDR_CUS: begin
        hit_core = !pwrite;
        core_reg = 2'd3;
      end
      default: begin
        hit_core = 1'b0;
        core_reg = 2'd0;
      end
    endcase
  end

  // ==========================================================================
  // Access sequence
  // ==========================================================================

  // An access is answered once, from its setup phase or, when that fell in
  // reset, from its first access cycle.
  assign answered     = penable && ready_q;
  assign finish       = psel && penable && pready;
  assign local_answer = psel && !answered && !hit_core;
  assign start_core   = psel && !answered && hit_core && !core_pending && !prst;
  assign core_answer  = (start_core && core_rst)
                     || (core_pending && (core_rst || (req && ack_seen)));
  assign answer       = local_answer || core_answer;

  always_comb begin
    answer_data  = 32'd0;
    answer_error = 1'b0;
    if (local_answer) begin
      answer_error = !hit_ctrl && !hit_id;
      if (hit_ctrl && !pwrite) begin
        answer_data = {31'd0, ctrl_enable};
      end else if (hit_id) begin
        answer_data = BLOCK_ID;
      end
    end else if (core_answer) begin
      // The core half is in reset, so the access ends with an error
      answer_error = core_rst;
      if (!core_rst && !op_write) begin
        answer_data = {16'd0, resp};
      end
    end
  end

  // The answer registers load in every cycle, reset included, so that an
  // access set up in the last reset cycle still has no wait state.
  always_ff @(posedge pclk) begin
    ready_q <= answer;
    pslverr <= answer && answer_error;
    prdata  <= answer_data;
  end

  always_ff @(posedge pclk) begin
    if (prst) begin
      core_pending <= 1'b0;
      req          <= 1'b0;
      op_write     <= 1'b0;
      op_reg       <= 2'd0;
      op_clear     <= '0;
      ctrl_enable  <= 1'b0;
    end else begin
      if (start_core && !core_rst) begin
        core_pending <= 1'b1;
        op_write     <= pwrite;
        op_reg       <= core_reg;
        op_clear     <= pwdata[ERR_BITS-1:0];
      end else if (core_answer) begin
        core_pending <= 1'b0;
      end

      // Request raised once the last acknowledge has fallen
      if (core_answer) begin
        req <= 1'b0;
      end else if (core_pending && !req && !ack_seen) begin
        req <= 1'b1;
      end

      if (finish && hit_ctrl && pwrite) begin
        ctrl_enable <= pwdata[0];
      end
    end
  end

  // Ready is low from the first edge that sees the synchronized reset
  assign pready = ready_q && !prst;

endmodule
