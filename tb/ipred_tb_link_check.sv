// ============================================================================
// ipred_tb_link_check.sv
// Valid/ready rules of one core-clock link
// ============================================================================

`timescale 1ns/1ps

module ipred_tb_link_check
  import ipred_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  int           link,
  input  logic         block_is_source,
  input  logic         valid,
  input  logic         ready,
  input  logic [159:0] data
);

  int           low_edges   = 0;
  int           high_edges  = 0;
  bit           reset_seen  = 1'b0;
  logic         last_valid  = 1'b0;
  logic         last_ready  = 1'b0;
  logic [159:0] last_data   = '0;
  bit           last_steady = 1'b0;

  function automatic logic block_side();
    return block_is_source ? valid : ready;
  endfunction

  function automatic string block_signal();
    return {link_name(link), block_is_source ? "_valid" : "_ready"};
  endfunction

  always @(posedge clk) begin
    automatic bit steady;

    // Block side low across rst_n, from the third edge after the fall to the
    // second edge after the rise
    if (!rst_n) begin
      reset_seen = 1'b1;
      low_edges  = low_edges + 1;
      high_edges = 0;
      if (low_edges >= 3 && block_side() !== 1'b0) begin
        fail($sformatf("%s %b at clk edge %0d after rst_n fell", block_signal(),
                       block_side(), low_edges));
      end
    end else begin
      high_edges = high_edges + 1;
      if (low_edges >= 2 && high_edges <= 2 && block_side() !== 1'b0) begin
        fail($sformatf("%s %b at clk edge %0d after rst_n rose", block_signal(),
                       block_side(), high_edges));
      end
      if (high_edges >= 2) begin
        low_edges = 0;
      end
    end

    // Known handshake out of reset
    steady = reset_seen && rst_n && high_edges >= 3;
    if (steady) begin
      if ($isunknown(valid) || $isunknown(ready)) begin
        fail($sformatf("%s valid %b ready %b unknown", link_name(link), valid, ready));
      end else if (valid && $isunknown(data)) begin
        fail($sformatf("%s data unknown while valid: %h", link_name(link), data));
      end
    end

    // Valid held and data stable until the transfer
    if (steady && last_steady && last_valid === 1'b1 && last_ready === 1'b0) begin
      if (valid !== 1'b1) begin
        fail($sformatf("%s_valid dropped without a transfer", link_name(link)));
      end else if (data !== last_data) begin
        fail($sformatf("%s_data changed without a transfer\n  was %h\n  now %h",
                       link_name(link), last_data, data));
      end
    end

    last_valid  = valid;
    last_ready  = ready;
    last_data   = data;
    last_steady = steady;
  end

endmodule
