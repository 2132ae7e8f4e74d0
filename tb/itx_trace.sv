// ============================================================================
// itx_trace.sv
// Transform stage and transpose buffer trace
// ============================================================================

module itx_trace;

  // Short names for the observed state
  `define ITX ipred_tb.dut.u_itx
  `define VER ipred_tb.dut.u_itx.u_vertical
  `define HOR ipred_tb.dut.u_itx.u_horizontal
  `define LOD ipred_tb.dut.u_itx.u_load

  int cycle;
  assign cycle = ipred_tb.cycle;

  // Stall counters, cleared at each second-stage end
  int vertical_wait_other_half = 0;
  int vertical_wait_own_result = 0;
  int vertical_idle_empty      = 0;
  int horizontal_wait_head     = 0;
  int horizontal_hold_load     = 0;
  int horizontal_hold_drain    = 0;
  int residual_stall           = 0;
  int load_blocked             = 0;
  int load_starved             = 0;
  int load_beats               = 0;

  logic [1:0] coef_prev             = '0;
  logic [1:0] result_prev           = '0;
  logic       vertical_blocked_prev = 1'b0;

  logic head_full;
  logic vertical_blocked;
  assign head_full = `ITX.loaded_valid_q[0] & (`ITX.loaded_q[0].log2w == 2'd3) & (`ITX.loaded_q[0].log2h == 2'd3);
  assign vertical_blocked = `ITX.loaded_valid_q[0] & ~`VER.head_ready & ~`VER.active_q;

  always @(posedge ipred_tb.clk) begin
    if (ipred_tb.dut.u_itx.rst === 1'b0) begin

      // Counters
      if (`ITX.loaded_valid_q[0] & ~`VER.active_q & ~`VER.head_ready) begin
        if (head_full & `ITX.coef_busy_q[~`ITX.loaded_q[0].half]) vertical_wait_other_half++;
        else vertical_wait_own_result++;
      end
      if (~`ITX.loaded_valid_q[0] & ~`VER.active_q) vertical_idle_empty++;
      if (~`HOR.active_q & ~(`ITX.staged_valid_q[0] & `ITX.staged_ready_q[0])) horizontal_wait_head++;
      if (`HOR.active_q & `HOR.load_block[`HOR.half_q]) horizontal_hold_load++;
      if (`HOR.active_q & ~`HOR.grant & ~`HOR.load_block[`HOR.half_q]) horizontal_hold_drain++;
      if (`ITX.rs_valid & ~`ITX.rs_ready) residual_stall++;
      if (`ITX.tx_valid & ~`ITX.tx_ready) load_blocked++;
      if (~`ITX.tx_valid & `ITX.tx_ready) load_starved++;
      if (`ITX.tx_valid & `ITX.tx_ready) load_beats++;


      // Cycle windows around the steady-state hand-overs
      if ((cycle >= 3540 && cycle <= 3560) || (cycle >= 3794 && cycle <= 3800) || (cycle >= 4574 && cycle <= 4581))
        $display("WINDOW %0d coef_valid=%0d coef_ready=%0d beat_valid=%0d tx_valid=%0d tx_ready=%0d load_active=%0d start_ok=%0d candidate=%b full_waiting=%0d | V active=%0d head_valid=%0d head_ready=%0d grant=%0d col=%0d k=%0d | H active=%0d half=%0d grant=%0d row=%0d k=%0d | rs_valid=%0d rs_ready=%0d | coef_busy=%b result_busy=%b",
                 cycle, ipred_tb.dut.coef_valid, ipred_tb.dut.coef_ready, ipred_tb.dut.u_seq.beat_valid,
                 `ITX.tx_valid, `ITX.tx_ready, `LOD.active_q, `LOD.start_ok, `LOD.candidate, `LOD.full_waiting,
                 `VER.active_q, `VER.head_valid, `VER.head_ready, `VER.grant, `VER.column_q, `VER.k_q,
                 `HOR.active_q, `HOR.half_q, `HOR.grant, `HOR.row_q, `HOR.k_q,
                 `ITX.rs_valid, `ITX.rs_ready, `ITX.coef_busy_q, `ITX.result_busy_q);

      // Events
      if (`LOD.start)
        $display("TRACE %0d load.start half=%0d full=%0d %0dx%0d coef_busy=%b result_busy=%b",
                 cycle, `LOD.start_half, `LOD.start_full, 4 << `ITX.tx_log2w, 4 << `ITX.tx_log2h,
                 `ITX.coef_busy_q, `ITX.result_busy_q);
      if (`LOD.done)
        $display("TRACE %0d load.done half=%0d loaded_valid=%b", cycle, `LOD.done_half, `ITX.loaded_valid_q);
      if (`VER.start)
        $display("TRACE %0d vertical.start half=%0d full=%0d %0dx%0d (results to half %0d) coef_busy=%b result_busy=%b",
                 cycle, `VER.start_half, `VER.start_full, 4 << `VER.head_log2w, 4 << `VER.head_log2h,
                 `VER.start_full ? ~`VER.start_half : `VER.start_half,
                 `ITX.coef_busy_q, `ITX.result_busy_q);
      if (`VER.reads_done)
        $display("TRACE %0d vertical.reads_done half=%0d full=%0d", cycle, `VER.reads_done_half, `VER.reads_done_full);
      if (`VER.writes_done)
        $display("TRACE %0d vertical.writes_done", cycle);
      if (`HOR.start)
        $display("TRACE %0d horizontal.start half=%0d full=%0d %0dx%0d coef_busy=%b result_busy=%b",
                 cycle, `HOR.head_half, `HOR.head_full, 4 << `HOR.head_log2w, 4 << `HOR.head_log2h,
                 `ITX.coef_busy_q, `ITX.result_busy_q);
      if (`HOR.reads_done) begin
        $display("TRACE %0d horizontal.reads_done half=%0d full=%0d", cycle, `HOR.reads_done_half, `HOR.reads_done_full);
        $display("TRACE %0d counters vertical_wait_other_half=%0d vertical_wait_own_result=%0d vertical_idle_empty=%0d horizontal_wait_head=%0d horizontal_hold_load=%0d horizontal_hold_drain=%0d residual_stall=%0d tx_blocked=%0d tx_starved=%0d tx_beats=%0d",
                 cycle, vertical_wait_other_half, vertical_wait_own_result, vertical_idle_empty, horizontal_wait_head,
                 horizontal_hold_load, horizontal_hold_drain, residual_stall, load_blocked, load_starved, load_beats);
        vertical_wait_other_half = 0;
        vertical_wait_own_result = 0;
        vertical_idle_empty      = 0;
        horizontal_wait_head     = 0;
        horizontal_hold_load     = 0;
        horizontal_hold_drain    = 0;
        residual_stall           = 0;
        load_blocked             = 0;
        load_starved             = 0;
        load_beats               = 0;
      end
      if (`ITX.coef_busy_q != coef_prev || `ITX.result_busy_q != result_prev)
        $display("TRACE %0d busy coef_busy=%b result_busy=%b", cycle, `ITX.coef_busy_q, `ITX.result_busy_q);
      if (vertical_blocked != vertical_blocked_prev)
        $display("TRACE %0d vertical.head_ready %s head half=%0d full=%0d coef_busy=%b result_busy=%b horizontal active=%0d half=%0d",
                 cycle, vertical_blocked ? "low (blocked)" : "released", `ITX.loaded_q[0].half, head_full,
                 `ITX.coef_busy_q, `ITX.result_busy_q, `HOR.active_q, `HOR.half_q);
      coef_prev             = `ITX.coef_busy_q;
      result_prev           = `ITX.result_busy_q;
      vertical_blocked_prev = vertical_blocked;
    end
  end

endmodule

bind ipred_tb itx_trace u_itx_trace ();
