// ============================================================================
// ipred_pkg.sv
// Sizes, beat fields and descriptors of the block
// ============================================================================

package ipred_pkg;

  // Sizing. LANES is a multiple of 4 from 4 to 12; the first synthesis set it
  // to 4, the setting nearest the planned cell count.
`ifdef IPRED_LANES
  localparam int LANES = `IPRED_LANES;
`else
  localparam int LANES = 4;
`endif
  // Template engine filter lanes, eight a job. At 8 and 12 lanes a 4x4 SP
  // passes the adders in two groups instead of four, so the engine runs
  // five jobs a cycle there, to keep the loop after it within 28 cycles.
  localparam int TCE_LANES = (LANES > 4) ? 40 : 24;
  localparam int ITX_MULTS = (4 * LANES > 32) ? 4 * LANES : 32;

  // Sample and residual widths
  localparam int SAMPLE_BITS   = 10;
  localparam int RESIDUAL_BITS = 16;
  localparam int SAMPLE_MID    = 512;

  // Beat kinds
  localparam logic [2:0] KIND_UNIT = 3'd1;
  localparam logic [2:0] KIND_CU   = 3'd2;
  localparam logic [2:0] KIND_COEF = 3'd3;

  // Transform types
  localparam logic [1:0] TR_DCT2 = 2'd0;
  localparam logic [1:0] TR_DST7 = 2'd1;
  localparam logic [1:0] TR_DCT8 = 2'd2;

  // SP descriptor
  typedef struct packed {
    logic            unit_first;
    logic            ux_lsb;
    logic            av_above_left;
    logic            av_above;
    logic            av_above_right;
    logic            av_left;
    logic [3:0]      x4;
    logic [3:0]      y4;
    logic [1:0]      log2w;
    logic [1:0]      log2h;
    logic [5:0][6:0] modes;
    logic            cu_last;
    logic            unit_last;
  } sp_desc_t;

  // Error flag positions
  localparam int ERR_KIND  = 0;
  localparam int ERR_CU    = 1;
  localparam int ERR_EXTRA = 2;
  localparam int ERR_SHORT = 3;
  localparam int ERR_UNIT  = 4;
  localparam int ERR_LB    = 5;
  localparam int ERR_BITS  = 6;

  // Block identity
  localparam logic [31:0] BLOCK_ID = 32'h4B49_5052;

endpackage
