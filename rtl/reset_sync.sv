// ============================================================================
// reset_sync.sv
// Two-flop reset synchronizer, active-high output
// ============================================================================

module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic bypass,
  output logic rst
);

  logic stage1_q;
  logic stage2_q;

  // Plain flops, so assertion is synchronized too and every flop can be scanned
  always_ff @(posedge clk) begin
    stage1_q <= rst_n_in;
    stage2_q <= stage1_q;
  end

  // Test mode holds the reset inactive
  assign rst = ~stage2_q & ~bypass;

endmodule
