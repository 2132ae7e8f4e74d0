// ============================================================================
// corner_margin.sv
// Corner copy margins at each unit's end
// ============================================================================

module corner_margin;

  `define CORNER_SEQ    ipred_tb.dut.u_seq
  `define CORNER_LOADER ipred_tb.dut.u_apred.u_loader

  // Required margins and windows, raised by the fault runs
`ifdef CORNER_MARGIN_READ
  localparam int READ_MARGIN = `CORNER_MARGIN_READ;
`else
  localparam int READ_MARGIN = 1;
`endif
`ifdef CORNER_MARGIN_TAKE
  localparam int TAKE_MARGIN = `CORNER_MARGIN_TAKE;
`else
  localparam int TAKE_MARGIN = 0;
`endif
`ifdef CORNER_QUIET
  localparam int QUIET = `CORNER_QUIET;
`else
  localparam int QUIET = 0;
`endif
`ifdef CORNER_OPENS
  localparam int OPENS = `CORNER_OPENS;
`else
  localparam int OPENS = 1;
`endif

  int cycle;

  assign cycle = ipred_tb.cycle;

  // ==========================================================================
  // State of the latest unit end
  // ==========================================================================

  bit       ending;
  bit       next_reads;
  int       opens_left;
  int       accept_cycle;
  int       end_cycle;
  bit       copy_lsb;
  bit [2:0] read_owed;
  bit [2:0] write_owed;
  bit [2:0] write_seen;
  int       read_cycle [3];
  int       corner_cycle;

  int ends;
  int read_samples;
  int take_samples;
  int read_margin_min = -1;
  int take_margin_min = -1;
  int before_end_min  = -1;
  int after_end_min   = -1;
  int violations;

  // Template slot of columns 60 to 63 of the ending unit, on each line
  function automatic bit slot_write(input int line);
    return `CORNER_SEQ.ta_wr_valid && ipred_tb.dut.ta_wr_ready
        && (`CORNER_SEQ.ta_wr_addr == {2'(line), copy_lsb, 4'd15});
  endfunction

  task automatic fail(input string text);
    violations++;
    $error("corner_margin: %s at cycle %0d", text, cycle);
  endtask

  always @(posedge ipred_tb.clk) begin
    if (ipred_tb.dut.u_apred.rst !== 1'b0) begin
      ending       = 1'b0;
      next_reads   = 1'b0;
      opens_left   = 0;
      accept_cycle = -1;
      end_cycle    = -1;
      read_owed    = '0;
      write_owed   = '0;
      write_seen   = '0;
    end else begin

      // Unit end and the next unit's line-buffer reads
      if (`CORNER_SEQ.wb_start) begin
        if (ending && (read_owed != '0)) begin
          fail("unit ended again before the copy reads of the last end");
        end
        ending     = 1'b1;
        next_reads = 1'b0;
        copy_lsb   = `CORNER_SEQ.wb_unit[0];
        read_owed  = '1;
        write_owed = '1;
        write_seen = '0;
        ends++;
      end
      if (`CORNER_SEQ.u_sched.read_start && ending) begin
        next_reads = 1'b1;
      end

      // Check (a): copy reads against the next unit's writes into the slot
      for (int line = 0; line < 3; line++) begin
        if (ending && slot_write(line) && next_reads && !write_seen[line]) begin
          write_seen[line] = 1'b1;
          if (read_owed[line]) begin
            fail($sformatf("line %0d slot written before its copy read", line));
          end else begin
            read_samples++;
            if (read_margin_min < 0 || cycle - read_cycle[line] < read_margin_min) begin
              read_margin_min = cycle - read_cycle[line];
            end
            if (cycle - read_cycle[line] < READ_MARGIN) begin
              fail($sformatf("line %0d slot written %0d cycles after its copy read, %0d required", line,
                             cycle - read_cycle[line], READ_MARGIN));
            end
          end
        end
      end
      if (ending && `CORNER_LOADER.corner_copy && (`CORNER_LOADER.copy_lsb == copy_lsb)
          && !`CORNER_LOADER.unit_end) begin
        read_owed[`CORNER_LOADER.copy_line]  = 1'b0;
        read_cycle[`CORNER_LOADER.copy_line] = cycle;
      end

      // Copy writes into next_corner, seen the cycle after
      if (`CORNER_LOADER.copy_pending[2]) begin
        write_owed[`CORNER_LOADER.copy_pending_line[2]] = 1'b0;
        corner_cycle = cycle + 1;
      end

      // Check (b): a unit's first SP takes the ending unit's whole copy
      if (`CORNER_LOADER.accept && `CORNER_LOADER.sp_desc.unit_first && ending) begin
        if (write_owed != '0) begin
          fail($sformatf("unit-first SP accepted before the copy of lines %b", write_owed));
        end else begin
          take_samples++;
          if (take_margin_min < 0 || cycle - corner_cycle < take_margin_min) begin
            take_margin_min = cycle - corner_cycle;
          end
          if (cycle - corner_cycle < TAKE_MARGIN) begin
            fail($sformatf("unit-first SP accepted %0d cycles after the copy, %0d required",
                           cycle - corner_cycle, TAKE_MARGIN));
          end
        end
      end

      // Environment of the mutant 93 proof. QUIET widens the unit_end cycle
      // to a window and OPENS counts the SPs after it that must open a unit,
      // both only for the fault runs.
      if (`CORNER_LOADER.unit_end && `CORNER_LOADER.accept) begin
        fail("SP accepted in a unit_end cycle");
      end
      // State code 0 is IDLE
      if (`CORNER_LOADER.unit_end && ((`CORNER_LOADER.state != 2'd0) || (`CORNER_LOADER.flight_valid != '0))) begin
        fail("unit_end while the loader holds an SP or reads in flight");
      end
      if (`CORNER_LOADER.accept && (opens_left > 0) && !`CORNER_LOADER.sp_desc.unit_first) begin
        fail("SP accepted after unit_end does not open a unit");
      end
      if (`CORNER_LOADER.unit_end && (accept_cycle >= 0) && (cycle - accept_cycle < QUIET)) begin
        fail($sformatf("unit_end %0d cycles after an accept, %0d required", cycle - accept_cycle, QUIET));
      end
      if (`CORNER_LOADER.accept && (end_cycle >= 0) && (cycle - end_cycle < QUIET)) begin
        fail($sformatf("SP accepted %0d cycles after unit_end, %0d required", cycle - end_cycle, QUIET));
      end
      if (`CORNER_LOADER.unit_end && (accept_cycle >= 0)
          && (before_end_min < 0 || cycle - accept_cycle < before_end_min)) begin
        before_end_min = cycle - accept_cycle;
      end
      if (`CORNER_LOADER.accept && (end_cycle >= 0) && (cycle - end_cycle < after_end_min || after_end_min < 0)) begin
        after_end_min = cycle - end_cycle;
      end
      if (`CORNER_LOADER.accept) begin
        opens_left   = (opens_left > 0) ? opens_left - 1 : 0;
        accept_cycle = cycle;
      end
      if (`CORNER_LOADER.unit_end) begin
        opens_left = OPENS;
        end_cycle  = cycle;
      end
    end
  end

  // Summary
  final begin
    $write("CORNER ends %0d read_samples %0d read_margin_min %0d take_samples %0d take_margin_min %0d ", ends,
           read_samples, read_margin_min, take_samples, take_margin_min);
    $display("accept_to_end_min %0d end_to_accept_min %0d violations %0d", before_end_min, after_end_min, violations);
  end

  `undef CORNER_SEQ
  `undef CORNER_LOADER

endmodule

bind ipred_tb corner_margin u_corner_margin ();
