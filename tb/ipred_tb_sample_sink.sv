// ============================================================================
// ipred_tb_sample_sink.sv
// Sample output sink and beat checker
// ============================================================================

`timescale 1ns/1ps

module ipred_tb_sample_sink
  import ipred_tb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  int          cycle,
  input  logic        smp_valid,
  output logic        smp_ready,
  input  logic [95:0] smp_data
);

  // ==========================================================================
  // Expected stream and settings
  // ==========================================================================

  logic [95:0] expected [MAX_SAMPLE_BEATS];
  int          expected_count = 0;
  int          received       = 0;
  int          eou_cycles [$];
  int          eoc_cycles [$];
  int          last_cycle     = -1;

  bit          armed          = 1'b0;
  int          ready_percent  = 100;

  int          stall_at       = -1;
  int          stall_cycles   = 0;
  int          stall_left     = 0;
  bit          stall_done     = 1'b0;

  initial begin
    smp_ready = 1'b0;
  end

  task automatic load(input string name);
    int count;

    load_hex(case_file(name, "smp.hex"), 96, MAX_SAMPLE_BEATS, count);
    for (int i = 0; i < count; i++) begin
      expected[i] = hex_low[i + 1][95:0];
    end
    expected_count = count;
  endtask

  task automatic clear();
    expected_count = 0;
    restart();
  endtask

  task automatic restart();
    received   = 0;
    last_cycle = -1;
    eou_cycles.delete();
    eoc_cycles.delete();
  endtask

  // Number of beats up to and including the given end-of-unit flag
  function automatic int beats_through_unit(input int units);
    int seen;

    seen = 0;
    if (units <= 0) begin
      return 0;
    end
    for (int i = 0; i < expected_count; i++) begin
      if (expected[i][92]) begin
        seen = seen + 1;
        if (seen == units) begin
          return i + 1;
        end
      end
    end
    return expected_count;
  endfunction

  function automatic string describe(input logic [95:0] beat);
    return $sformatf("x4 %0d y %0d half %0b eoc %0b eou %0b samples %h", beat[83:80],
                     beat[89:84], beat[90], beat[91], beat[92], beat[79:0]);
  endfunction

  // ==========================================================================
  // Sink
  // ==========================================================================

  // The loop filter is reset with rst_n and holds ready low meanwhile.
  always @(posedge clk) begin
    if (!rst_n) begin
      smp_ready <= 1'b0;
    end else begin
      if (smp_valid === 1'b1 && smp_ready) begin
        if (received >= expected_count) begin
          fail($sformatf("extra sample beat %0d at cycle %0d: %s", received, cycle,
                         describe(smp_data)));
        end else if (smp_data !== expected[received]) begin
          mismatch($sformatf("sample beat %0d at cycle %0d\n  expected %h (%s)\n  got      %h (%s)",
                         received, cycle, expected[received], describe(expected[received]),
                         smp_data, describe(smp_data)));
        end
        if (smp_data[91]) begin
          eoc_cycles.push_back(cycle);
        end
        if (smp_data[92]) begin
          eou_cycles.push_back(cycle);
        end
        received   = received + 1;
        last_cycle = cycle;
      end

      // Ready, with an optional long stall once stall_at beats are in
      if (stall_at >= 0 && received >= stall_at && !stall_done) begin
        stall_left = stall_cycles;
        stall_done = 1'b1;
      end
      if (stall_left > 0) begin
        stall_left = stall_left - 1;
        smp_ready <= 1'b0;
      end else begin
        smp_ready <= armed && chance(ready_percent);
      end
    end
  end

endmodule
