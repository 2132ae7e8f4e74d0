// ============================================================================
// recon_resbuf.sv
// Residual buffer of two 64-sample sub-partitions
// ============================================================================

module recon_resbuf #(
  parameter int SEGS = 2
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       scan_en,

  // Residual beats, eight samples in raster order
  input  logic                       rs_valid,
  output logic                       rs_ready,
  input  logic [127:0]               rs_data,

  // Credits: segments written and not yet claimed by the predictor
  output logic [5:0]                 rs_segs,
  input  logic [1:0]                 claim,

  // Segments of the group at the adders
  input  logic [1:0]                 take,
  output logic [SEGS-1:0][3:0][10:0] residual
);

  // A segment is four residuals. Residuals are clipped to 11 bits, which
  // gives the same clipped sum with any 10-bit prediction.
  logic [31:0][3:0][10:0] entry;
  logic [4:0]             write_pointer;
  logic [4:0]             read_pointer;
  logic [5:0]             stored;
  logic                   write;

  assign write    = rs_valid && rs_ready;
  assign rs_ready = (stored <= 6'd30);

  // ==========================================================================
  // Entries, written in pairs
  // ==========================================================================

  for (genvar pair = 0; pair < 16; pair++) begin : g_pair
    logic                   pair_clk;
    logic [1:0][3:0][10:0]  clipped;

    for (genvar i = 0; i < 8; i++) begin : g_clip
      logic signed [15:0] value;

      assign value = $signed(rs_data[16 * i +: 16]);

      always_comb begin
        if (value < -16'sd1024) begin
          clipped[i / 4][i % 4] = 11'h400;
        end else if (value > 16'sd1023) begin
          clipped[i / 4][i % 4] = 11'h3FF;
        end else begin
          clipped[i / 4][i % 4] = value[10:0];
        end
      end
    end

    clock_gate u_cg (
      .clk     (clk),
      .en      (write && (write_pointer[4:1] == 4'(pair))),
      .test_en (scan_en),
      .gclk    (pair_clk)
    );

    logic [1:0][3:0][10:0]  pair_q;

    always_ff @(posedge pair_clk) begin
      pair_q <= clipped;
    end

    assign entry[2 * pair]     = pair_q[0];
    assign entry[2 * pair + 1] = pair_q[1];
  end

  for (genvar s = 0; s < SEGS; s++) begin : g_read
    assign residual[s] = entry[read_pointer + 5'(s)];
  end

  // ==========================================================================
  // Pointers and counts
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      stored        <= '0;
      rs_segs       <= '0;
    end else begin
      if (write) begin
        write_pointer <= write_pointer + 5'd2;
      end
      read_pointer <= read_pointer + 5'(take);
      stored       <= stored + (write ? 6'd2 : 6'd0) - 6'(take);
      rs_segs      <= rs_segs + (write ? 6'd2 : 6'd0) - 6'(claim);
    end
  end

  // A group finds its residuals in the buffer
  assert property (@(posedge clk) disable iff (rst !== 1'b0) stored >= 6'(take));

endmodule
