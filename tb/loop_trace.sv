// ============================================================================
// loop_trace.sv
// Sub-partition loop lengths by SP shape
// ============================================================================

module loop_trace;

  `define LOOP_APRED  ipred_tb.dut.u_apred
  `define LOOP_LOADER ipred_tb.dut.u_apred.u_loader

  localparam int BOUND = 28;

  sp_tags u_tags ();

  int    cycle;
  int    last_cycle = -1;
  int    length;
  string shape;
  int    loops [string];
  int    over  [string];
  int    worst [string];

  assign cycle = ipred_tb.cycle;

  // Same condition as the loop assertion, with the length counted here
  // because the RTL counter saturates at 63
  always @(posedge ipred_tb.clk) begin
    if (`LOOP_APRED.rst !== 1'b0) begin
      last_cycle = -1;
    end else begin
      if (`LOOP_APRED.out_valid && `LOOP_APRED.out_first && `LOOP_APRED.had_last
          && !`LOOP_APRED.first_waited) begin
        length = cycle - last_cycle;
        shape  = $sformatf("%0dx%0d", 4 << u_tags.desc[`LOOP_LOADER.a_tag].log2w,
                           4 << u_tags.desc[`LOOP_LOADER.a_tag].log2h);
        if (last_cycle < 0 || (length < 63 && length != `LOOP_APRED.since_last)) begin
          $error("loop_trace: %0d cycles at cycle %0d, against %0d in the RTL", length, cycle,
                 `LOOP_APRED.since_last);
        end
        if (!loops.exists(shape)) begin
          loops[shape] = 0;
          over[shape]  = 0;
          worst[shape] = 0;
        end
        loops[shape]++;
        if (length > BOUND) over[shape]++;
        if (length > worst[shape]) worst[shape] = length;
      end

      if (`LOOP_APRED.out_valid && `LOOP_APRED.out_last) begin
        last_cycle = cycle;
      end
    end
  end

  // Summary
  final begin
    int total_loops = 0;
    int total_over  = 0;
    int total_worst = 0;

    foreach (loops[key]) begin
      $display("LOOP %s loops %0d over %0d worst %0d", key, loops[key], over[key], worst[key]);
      total_loops += loops[key];
      total_over  += over[key];
      if (worst[key] > total_worst) total_worst = worst[key];
    end
    $display("LOOP total loops %0d over %0d worst %0d", total_loops, total_over, total_worst);
  end

  `undef LOOP_APRED
  `undef LOOP_LOADER

endmodule

bind ipred_tb loop_trace u_loop_trace ();
