// ============================================================================
// m94_loader.sv
// Reference loader against mutant 94
// ============================================================================

`define LOADER_MUTANT apred_loader_m94

module m94_loader
  import ipred_pkg::*;
(
`include "loader_pair_ports.svh"
);

`include "loader_pair.svh"

  // ==========================================================================
  // Environment
  // ==========================================================================

  // The first descriptor that the loader accepts after a reset opens a
  // unit. The sequencer's side of this is proved by m94_first_desc. The
  // field is forced here rather than assumed, which leaves every input
  // sequence that meets the rule unchanged.
  logic accepted;

  always_ff @(posedge clk) begin
    if (reset) begin
      accepted <= 1'b0;
    end else if (sp_valid && original.sp_ready) begin
      accepted <= 1'b1;
    end
  end

  always_comb begin
    desc = sp_desc;
`ifndef DROP_ENVIRONMENT
    if (!accepted) begin
      desc.unit_first = 1'b1;
    end
`endif
  end

  // ==========================================================================
  // Check
  // ==========================================================================

  // Every register but have_sp holds the same value in both copies, and the
  // original's have_sp records an accepted descriptor. With these the check
  // is inductive. It is one assertion, which the prover takes faster than
  // many.
  logic same_state;

  assign same_state = (u_original.have_sp == accepted)
                   && (!accepted || u_mutant.have_sp)
                   && (u_original.corner == u_mutant.corner)
                   && same_registers;

  // The context block is cut out of both copies and its outputs are shared
  // free values (m94_loader.sby). That stands for the real block only while
  // both copies give it the same inputs, and desc, rst and scan_en are
  // shared already.
  always_comb begin
    if (started) begin
      assert ((original == mutant) && same_state && (u_original.accept == u_mutant.accept));
    end
  end

endmodule
