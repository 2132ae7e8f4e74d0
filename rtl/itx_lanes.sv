// ============================================================================
// itx_lanes.sv
// Multiplier lanes of one transform stage
// ============================================================================

module itx_lanes
  import ipred_pkg::*;
#(
  parameter int SHIFT = 7
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       scan_en,

  // Read issue, one value of each slot a cycle
  input  logic                       issue_valid,
  input  logic                       issue_first,
  input  logic                       issue_last,
  input  logic                       issue_half,
  input  logic                       issue_swap,
  input  logic [1:0]                 issue_offset,
  input  logic [1:0]                 issue_kind,
  input  logic [1:0]                 issue_size,
  input  logic [4:0]                 issue_k,

  // Registered macro read data
  input  logic [3:0][63:0]           read_data,

  // Pass results
  output logic [ITX_MULTS-1:0][15:0] result,
  output logic                       land_next,
  output logic [5:1]                 last_in_flight
);

  localparam int PRODUCT_BITS = 23;
  localparam int SUM_BITS     = 27;

  // ==========================================================================
  // Issue pipeline
  // ==========================================================================

  typedef struct packed {
    logic       valid;
    logic       first;
    logic       last;
    logic       half;
    logic       swap;
    logic [1:0] offset;
    logic [1:0] kind;
    logic [1:0] size;
    logic [4:0] k;
  } issue_t;

  issue_t stage1_q;
  issue_t stage2_q;
  issue_t stage3_q;
  logic   valid4_q;
  logic   first4_q;
  logic   last4_q;
  logic   valid5_q;
  logic   first5_q;
  logic   last5_q;

  // Read address in stage 1, macro in stage 2, read register in stage 3
  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_q <= '0;
      stage2_q <= '0;
      stage3_q <= '0;
      valid4_q <= 1'b0;
      first4_q <= 1'b0;
      last4_q  <= 1'b0;
      valid5_q <= 1'b0;
      first5_q <= 1'b0;
      last5_q  <= 1'b0;
    end else begin
      stage1_q <= '{issue_valid, issue_first, issue_last, issue_half, issue_swap,
                    issue_offset, issue_kind, issue_size, issue_k};
      stage2_q <= stage1_q;
      stage3_q <= stage2_q;
      valid4_q <= stage3_q.valid;
      first4_q <= stage3_q.first;
      last4_q  <= stage3_q.last;
      valid5_q <= valid4_q;
      first5_q <= first4_q;
      last5_q  <= last4_q;
    end
  end

  assign last_in_flight = {valid5_q & last5_q,
                           valid4_q & last4_q,
                           stage3_q.valid & stage3_q.last,
                           stage2_q.valid & stage2_q.last,
                           stage1_q.valid & stage1_q.last};

  assign land_next = valid5_q & last5_q;

  // ==========================================================================
  // Operand select
  // ==========================================================================

  logic [63:0]       word_low;
  logic [63:0]       word_high;
  logic [127:0]      window;
  logic [7:0][15:0]  slot;

  always_comb begin
    if (stage3_q.half) begin
      word_low  = stage3_q.swap ? read_data[3] : read_data[2];
      word_high = stage3_q.swap ? read_data[2] : read_data[3];
    end else begin
      word_low  = stage3_q.swap ? read_data[1] : read_data[0];
      word_high = stage3_q.swap ? read_data[0] : read_data[1];
    end
    window = {word_high, word_low} >> (16 * stage3_q.offset);
  end

  assign slot = window;

  // Lane m works on slot m / N and sample m mod N
  logic [ITX_MULTS-1:0][15:0] operand_d;

  always_comb begin
    for (int lane = 0; lane < ITX_MULTS; lane++) begin
      operand_d[lane] = '0;
      unique case (stage3_q.size)
        2'd0:    if (lane / 4 < 8) operand_d[lane] = slot[lane / 4];
        2'd1:    if (lane / 8 < 8) operand_d[lane] = slot[lane / 8];
        2'd2:    operand_d[lane] = slot[lane / 16];
        default: operand_d[lane] = slot[lane / 32];
      endcase
    end
  end

  // ==========================================================================
  // Matrix row
  // ==========================================================================

  logic [31:0][7:0] row_d;

  itx_matrix u_matrix (
    .kind (stage3_q.kind),
    .size (stage3_q.size),
    .k    (stage3_q.k),
    .row  (row_d)
  );

  // ==========================================================================
  // Operand and coefficient registers
  // ==========================================================================

  logic                       operand_clk;
  logic [ITX_MULTS-1:0][15:0] operand_q;
  logic [31:0][7:0]           coefficient_q;

  clock_gate u_operand_gate (
    .clk     (clk),
    .en      (stage3_q.valid | rst),
    .test_en (scan_en),
    .gclk    (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    operand_q     <= operand_d;
    coefficient_q <= row_d;
  end

  // ==========================================================================
  // Multiply
  // ==========================================================================

  logic                                   product_clk;
  logic [ITX_MULTS-1:0][PRODUCT_BITS-1:0] slice_prod_q;
  logic signed [PRODUCT_BITS-1:0]         product_d [ITX_MULTS];

  always_comb begin
    for (int lane = 0; lane < ITX_MULTS; lane++) begin
      product_d[lane] = signed'(operand_q[lane]) * signed'(coefficient_q[lane % 32]);
    end
  end

  clock_gate u_product_gate (
    .clk     (clk),
    .en      (valid4_q | rst),
    .test_en (scan_en),
    .gclk    (product_clk)
  );

  always_ff @(posedge product_clk) begin
    for (int lane = 0; lane < ITX_MULTS; lane++) begin
      slice_prod_q[lane] <= product_d[lane];
    end
  end

  // ==========================================================================
  // Accumulate, round and clip
  // ==========================================================================

  // The rounding offset enters with the first product of a pass
  localparam logic signed [SUM_BITS-1:0] ROUNDING = SUM_BITS'(1 << (SHIFT - 1));

  logic                               accumulate_clk;
  logic                               result_clk;
  logic [ITX_MULTS-1:0][SUM_BITS-1:0] slice_acc_q;
  logic signed [SUM_BITS-1:0]         sum_d [ITX_MULTS];
  logic signed [SUM_BITS-1:0]         scaled_d [ITX_MULTS];
  logic [ITX_MULTS-1:0][15:0]         clipped_d;
  logic [ITX_MULTS-1:0][15:0]         result_q;

  always_comb begin
    for (int lane = 0; lane < ITX_MULTS; lane++) begin
      sum_d[lane]    = (first5_q ? ROUNDING : signed'(slice_acc_q[lane]))
                     + SUM_BITS'(signed'(slice_prod_q[lane]));
      scaled_d[lane] = sum_d[lane] >>> SHIFT;
      if (scaled_d[lane] > 32767) begin
        clipped_d[lane] = 16'h7fff;
      end else if (scaled_d[lane] < -32768) begin
        clipped_d[lane] = 16'h8000;
      end else begin
        clipped_d[lane] = scaled_d[lane][15:0];
      end
    end
  end

  clock_gate u_accumulate_gate (
    .clk     (clk),
    .en      (valid5_q | rst),
    .test_en (scan_en),
    .gclk    (accumulate_clk)
  );

  clock_gate u_result_gate (
    .clk     (clk),
    .en      (land_next | rst),
    .test_en (scan_en),
    .gclk    (result_clk)
  );

  always_ff @(posedge accumulate_clk) begin
    for (int lane = 0; lane < ITX_MULTS; lane++) begin
      slice_acc_q[lane] <= sum_d[lane];
    end
  end

  always_ff @(posedge result_clk) begin
    result_q <= clipped_d;
  end

  assign result = result_q;

endmodule
