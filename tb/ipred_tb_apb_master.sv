// ============================================================================
// ipred_tb_apb_master.sv
// APB3 master and ready check across presetn
// ============================================================================

`timescale 1ns/1ps

module ipred_tb_apb_master
  import ipred_tb_pkg::*;
(
  input  logic        pclk,
  input  logic        presetn,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [11:0] paddr,
  output logic [31:0] pwdata,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);

  // ==========================================================================
  // State of the access in flight
  // ==========================================================================

  bit      busy              = 1'b0;
  bit      waiting           = 1'b0;
  realtime access_end        = 0.0;
  int      wait_states       = 0;
  bit      keep_in_reset     = 1'b0;
  int      edges_after_reset = -1;
  bit      back_to_back      = 1'b0;
  bit      select_held       = 1'b0;

  initial begin
    psel    = 1'b0;
    penable = 1'b0;
    pwrite  = 1'b0;
    paddr   = '0;
    pwdata  = '0;
  end

  // Outputs change one nanosecond after the pclk edge, well inside the APB
  // input budget, so the block never races the bench at the edge.
  localparam realtime DRIVE_DELAY_NS = 1.0;

  // The bridge is reset with presetn, so an access in flight is abandoned
  // and reported as aborted. With keep_in_reset set the access is held
  // across presetn instead, to show that the block takes no transfer then,
  // and abandoned at the second edge after the release if still open.
  // With back_to_back set, psel stays high after an access and the next one
  // must be issued at once, so that its setup phase takes the very next
  // cycle as APB3 allows. release_bus() ends such a series.
  task automatic access(input bit write, input logic [11:0] address,
                        input logic [31:0] write_data, output logic [31:0] read_data,
                        output logic error, output bit aborted);
    if (busy) begin
      fail($sformatf("bench issued APB access to %h while another is in flight", address));
    end
    busy        = 1'b1;
    waiting     = 1'b0;
    wait_states = 0;
    aborted     = 1'b0;
    read_data   = '0;
    error       = 1'b0;

    // Setup phase
    if (!select_held) begin
      @(posedge pclk);
      edges_after_reset = presetn ? -1 : 0;
      #(DRIVE_DELAY_NS);
    end else begin
      edges_after_reset = presetn ? -1 : 0;
    end
    select_held = 1'b0;
    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = write;
    paddr   = address;
    pwdata  = write ? write_data : $urandom;

    // Access phase
    @(posedge pclk);
    if (!presetn && !keep_in_reset) begin
      aborted = 1'b1;
    end else begin
      #(DRIVE_DELAY_NS);
      penable = 1'b1;
      forever begin
        @(posedge pclk);
        if (!presetn && !keep_in_reset) begin
          aborted = 1'b1;
          break;
        end
        if (!presetn) begin
          edges_after_reset = 0;
        end else if (edges_after_reset >= 0) begin
          edges_after_reset = edges_after_reset + 1;
        end
        if (pready === 1'b1) begin
          read_data = prdata;
          error     = pslverr;
          if ($isunknown(pslverr) || (!write && $isunknown(prdata))) begin
            fail($sformatf("APB access to %h completed with unknown prdata %h or pslverr %b",
                           address, prdata, pslverr));
          end
          break;
        end
        if (pready !== 1'b0) begin
          fail($sformatf("pready unknown during the access to %h", address));
        end
        if (edges_after_reset >= 2) begin
          aborted = 1'b1;
          break;
        end
        waiting     = 1'b1;
        wait_states = wait_states + 1;
        if (wait_states > APB_WAIT_LIMIT && presetn) begin
          fail($sformatf("APB access to %h still waiting after %0d pclk cycles", address,
                         wait_states));
        end
      end
    end

    access_end = $realtime;
    waiting    = 1'b0;
    #(DRIVE_DELAY_NS);
    penable = 1'b0;
    if (back_to_back && !aborted) begin
      select_held = 1'b1;
    end else begin
      release_bus();
    end
    busy = 1'b0;
  endtask

  task automatic release_bus();
    select_held = 1'b0;
    psel        = 1'b0;
    penable     = 1'b0;
    pwrite      = 1'b0;
    paddr       = 12'($urandom);
  endtask

  // ==========================================================================
  // pready across presetn
  // ==========================================================================

  // pready must be low from the second pclk edge after presetn falls until
  // the second edge after it rises, so it is checked low at the samples
  // from the third edge after the fall to the second edge after the rise.
  int low_edges  = 0;
  int high_edges = 0;

  always @(posedge pclk) begin
    if (!presetn) begin
      low_edges  = low_edges + 1;
      high_edges = 0;
      if (low_edges >= 3 && pready !== 1'b0) begin
        fail($sformatf("pready %b at pclk edge %0d after presetn fell", pready, low_edges));
      end
    end else if (low_edges > 0) begin
      high_edges = high_edges + 1;
      if (low_edges >= 2 && pready !== 1'b0) begin
        fail($sformatf("pready %b at pclk edge %0d after presetn rose", pready, high_edges));
      end
      if (high_edges >= 2) begin
        low_edges = 0;
      end
    end
  end

endmodule
