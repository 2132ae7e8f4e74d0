// ============================================================================
// port_latency_trace.sv
// Adder to sample port latency by SP shape
// ============================================================================

module port_latency_trace;

  `define PORT_LOADER ipred_tb.dut.u_apred.u_loader

  typedef struct {
    string shape;
    int    x4;
    int    y;
    int    beats;
    int    last_cycle;
  } sp_t;

  sp_tags u_tags ();

  int                  cycle;
  ipred_pkg::sp_desc_t desc;
  sp_t                 at_adders;
  sp_t                 finished [$];
  sp_t                 sending;
  int                  beats_left = 0;
  int                  latency;
  int                  count [string][int];
  int                  stalled = 0;
  int                  sent = 0;

  assign cycle = ipred_tb.cycle;

  always @(posedge ipred_tb.clk) begin
    if (ipred_tb.dut.u_apred.rst !== 1'b0) begin
      finished.delete();
      beats_left = 0;
    end else begin
      // SP at the adders
      if (`PORT_LOADER.a_valid && `PORT_LOADER.a_first) begin
        desc             = u_tags.desc[`PORT_LOADER.a_tag];
        at_adders.shape  = $sformatf("%0dx%0d", 4 << desc.log2w, 4 << desc.log2h);
        at_adders.x4     = desc.x4;
        at_adders.y      = 4 * desc.y4;
        at_adders.beats  = (4 << desc.log2h) * (((4 << desc.log2w) + 7) / 8);
      end
      if (`PORT_LOADER.a_valid && `PORT_LOADER.a_last) begin
        at_adders.last_cycle = cycle;
        finished.push_back(at_adders);
      end

      // First beat of each SP at the port, paired in order
      if (ipred_tb.smp_valid === 1'b1 && ipred_tb.smp_ready === 1'b1) begin
        if (beats_left == 0) begin
          if (finished.size() == 0) begin
            $error("port_latency_trace: beat at cycle %0d before its SP left the adders", cycle);
          end else begin
            sending = finished.pop_front();
            if (ipred_tb.smp_data[83:80] != sending.x4 || ipred_tb.smp_data[89:84] != sending.y) begin
              $error("port_latency_trace: first beat at x4 %0d y %0d, expected the %s SP at x4 %0d y %0d",
                     ipred_tb.smp_data[83:80], ipred_tb.smp_data[89:84], sending.shape, sending.x4,
                     sending.y);
            end
            latency = cycle - sending.last_cycle;
            if (!count[sending.shape].exists(latency)) count[sending.shape][latency] = 0;
            count[sending.shape][latency]++;
            beats_left = sending.beats;
            sent++;
          end
        end
        beats_left--;
      end
      if (ipred_tb.smp_valid === 1'b1 && ipred_tb.smp_ready !== 1'b1) stalled++;
    end
  end

  // Counts by shape and latency
  final begin
    foreach (count[shape, cycles]) begin
      $display("LATENCY %s cycles %0d count %0d", shape, cycles, count[shape][cycles]);
    end
    $display("LATENCY total sps %0d unsent %0d stalled %0d", sent, finished.size(), stalled);
    if (stalled > 0) begin
      $error("port_latency_trace: the sample port was not always ready (%0d cycles)", stalled);
    end
  end

  `undef PORT_LOADER

endmodule

bind ipred_tb port_latency_trace u_port_latency_trace ();
