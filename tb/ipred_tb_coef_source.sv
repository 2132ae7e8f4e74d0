// ============================================================================
// ipred_tb_coef_source.sv
// Coefficient and syntax beat source with random gaps
// ============================================================================

`timescale 1ns/1ps

module ipred_tb_coef_source
  import ipred_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  int           cycle,
  output logic         coef_valid,
  input  logic         coef_ready,
  output logic [159:0] coef_data
);

  // ==========================================================================
  // Stream and settings
  // ==========================================================================

  logic [159:0] beats [MAX_COEF_BEATS];
  int           beat_count   = 0;
  logic [159:0] queue [$];

  int           gap_percent  = 0;
  int           hold_at      = -1;
  int           accepted     = 0;
  int           unit_headers = 0;
  int           first_cycle  = -1;
  realtime      last_unit_header_time = 0.0;

  initial begin
    coef_valid = 1'b0;
    coef_data  = '0;
  end

  task automatic load(input string name);
    int count;

    load_hex(case_file(name, "coef.hex"), 160, MAX_COEF_BEATS, count);
    for (int i = 0; i < count; i++) begin
      beats[i] = hex_low[i + 1];
    end
    beat_count = count;
  endtask

  // Queue the whole case from its first beat. A set hold_at keeps the beat
  // of that index back until the test clears it.
  task automatic start();
    queue.delete();
    accepted     = 0;
    unit_headers = 0;
    first_cycle  = -1;
    for (int i = 0; i < beat_count; i++) begin
      queue.push_back(beats[i]);
    end
  endtask

  task automatic push(input logic [159:0] beat);
    queue.push_back(beat);
  endtask

  function automatic int pending();
    return queue.size();
  endfunction

  function automatic logic [159:0] front();
    return (queue.size() > 0) ? queue[0] : '0;
  endfunction

  // ==========================================================================
  // Driver
  // ==========================================================================

  // The decoder is reset with rst_n, so the stream is dropped and the test
  // queues it again.
  always @(posedge clk) begin
    if (!rst_n) begin
      coef_valid <= 1'b0;
      queue.delete();
    end else begin
      if (coef_valid && coef_ready === 1'b1) begin
        if (first_cycle < 0) begin
          first_cycle = cycle;
        end
        accepted = accepted + 1;
        if (coef_data[159:157] == 3'd1) begin
          unit_headers          = unit_headers + 1;
          last_unit_header_time = $realtime;
        end
        void'(queue.pop_front());
      end

      if (!coef_valid || coef_ready === 1'b1) begin
        if (queue.size() > 0 && accepted != hold_at && !chance(gap_percent)) begin
          coef_valid <= 1'b1;
          coef_data  <= queue[0];
        end else begin
          coef_valid <= 1'b0;
          coef_data  <= {$urandom, $urandom, $urandom, $urandom, $urandom};
        end
      end
    end
  end

endmodule
