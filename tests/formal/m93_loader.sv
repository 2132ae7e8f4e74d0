// ============================================================================
// m93_loader.sv
// Reference loader against mutant 93
// ============================================================================

`define LOADER_MUTANT apred_loader_m93

module m93_loader
  import ipred_pkg::*;
(
`include "loader_pair_ports.svh"
);

`include "loader_pair.svh"

  assign desc = sp_desc;

  // ==========================================================================
  // Environment
  // ==========================================================================

  // The sequencer raises unit_end only when the loader holds no SP and no
  // read is in flight, takes no SP in that cycle, and the first SP that it
  // sends after it opens a unit. The corner_margin monitor asserts these
  // over the bench's runs.
  logic ended;

  always_ff @(posedge clk) begin
    if (reset) begin
      ended <= 1'b0;
    end else if (unit_end) begin
      ended <= 1'b1;
    end else if (sp_valid && original.sp_ready) begin
      ended <= 1'b0;
    end
  end

  always_comb begin
`ifndef DROP_ENVIRONMENT
    if (started && !rst) begin
      assume (!(unit_end && ((u_original.state != 2'd0) || (u_original.flight_valid != '0))));
      assume (!(unit_end && sp_valid && original.sp_ready));
      assume (!(ended && sp_valid && original.sp_ready && !sp_desc.unit_first));
    end
`else
    // The fault task holds the datapath inputs idle and every SP at the
    // unit's corner, so that the search for a differing output ends within
    // seconds. It asks only for equal outputs.
    assume (!pr_valid && !rc_valid && (stage_valid == '0) && !issued_any && (window_seg_valid == '0));
    assume ((rf_rsp_valid == '0) && !subst_done && !tc_busy);
    assume ((sp_desc.x4 == 4'd0) && (sp_desc.y4 == 4'd0));
`endif
  end

  // ==========================================================================
  // Check
  // ==========================================================================

  // Every register but corner holds the same value in both copies. After
  // a unit_end the loader stays idle with no read in flight until the next
  // SP. Otherwise the copy is idle, the original's corner equals
  // next_corner, and so does the mutant's, except in the cycle after an
  // accept, when no read is in flight. With these the check is inductive.
  // It is one assertion, which the prover takes faster than many.
  logic same_state;
  logic corner_held;

  assign same_state = (u_original.have_sp == u_mutant.have_sp)
                   && (u_original.copy_busy == u_mutant.copy_busy)
                   && (u_original.copy_lsb == u_mutant.copy_lsb)
                   && same_registers;

  // State codes 0 and 1 are IDLE and PREP
  assign corner_held = (u_original.copy_busy || ((u_original.copy_line == 2'd3) && (u_original.copy_pending == '0)))
                    && (ended ? ((u_original.state == 2'd0) && (u_original.flight_valid == '0))
                              : (!u_original.copy_busy && (u_original.copy_line == 2'd3)
                                 && (u_original.copy_pending == '0)
                                 && (u_original.corner == u_original.next_corner)
                                 && ((u_mutant.corner == u_original.next_corner)
                                     || ((u_original.state == 2'd1) && (u_original.flight_valid == '0)))));

  // The context block is cut out of both copies and its outputs are shared
  // free values (m93_loader.sby). That stands for the real block only while
  // both copies give it the same inputs, and sp_desc, rst and scan_en are
  // shared already.
  always_comb begin
    if (started) begin
`ifdef DROP_ENVIRONMENT
      assert (original == mutant);
`else
      assert ((original == mutant) && same_state && corner_held && (u_original.accept == u_mutant.accept));
`endif
    end
  end

endmodule
