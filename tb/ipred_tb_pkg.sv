// ============================================================================
// ipred_tb_pkg.sv
// Shared limits, reporting and case loading of the testbench
// ============================================================================

`timescale 1ns/1ps

package ipred_tb_pkg;

  // ==========================================================================
  // Limits
  // ==========================================================================

  localparam int MAX_COEF_BEATS   = 16384;
  localparam int MAX_SAMPLE_BEATS = 16384;
  localparam int MAX_LB_BEATS     = 4096;
  localparam int LB_SAMPLES       = 3072;
  localparam int LB_LINE_SAMPLES  = 1024;
  localparam int HEX_DEPTH        = MAX_COEF_BEATS + 2;

  localparam int APB_WAIT_LIMIT   = 400;
  localparam int STALL_LIMIT      = 20000;

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [11:0] REG_CTRL   = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_ERROR  = 12'h008;
  localparam logic [11:0] REG_UNITS  = 12'h00C;
  localparam logic [11:0] REG_CUS    = 12'h010;
  localparam logic [11:0] REG_ID     = 12'h014;

  localparam logic [31:0] ID_VALUE   = 32'h4B49_5052;

  localparam int ERROR_KIND  = 0;
  localparam int ERROR_CU    = 1;
  localparam int ERROR_EXTRA = 2;
  localparam int ERROR_SHORT = 3;
  localparam int ERROR_UNIT  = 4;
  localparam int ERROR_LB    = 5;

  // ==========================================================================
  // Links
  // ==========================================================================

  localparam int LINK_COEF   = 0;
  localparam int LINK_SAMPLE = 1;
  localparam int LINK_LB_REQ = 2;
  localparam int LINK_LB_RSP = 3;

  function automatic string link_name(input int link);
    case (link)
      LINK_COEF:   return "coef";
      LINK_SAMPLE: return "smp";
      LINK_LB_REQ: return "lb_req";
      LINK_LB_RSP: return "lb_rsp";
      default:     return "link?";
    endcase
  endfunction

  // ==========================================================================
  // Verdict
  // ==========================================================================

  bit failed = 1'b0;

  // The first failure ends the run. The verdict line is printed ahead of
  // $error because Verilator stops at the first $error by default.
  task automatic fail(input string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("[%0.3f ns] %s", $realtime, reason);
      $display("BENCH FAIL");
      $error("%s", reason);
      $finish;
    end
  endtask

  // With +keep_going, wrong sample and write data are counted and the run
  // fails at its end, so that the rest of a run can be seen while debugging.
  bit keep_going = 1'b0;
  int mismatches = 0;

  task automatic mismatch(input string reason);
    if (keep_going) begin
      mismatches = mismatches + 1;
      if (mismatches <= 20) begin
        $display("[%0.3f ns] MISMATCH %s", $realtime, reason);
      end
    end else begin
      fail(reason);
    end
  endtask

  function automatic bit chance(input int percent);
    if (percent <= 0) begin
      return 1'b0;
    end
    if (percent >= 100) begin
      return 1'b1;
    end
    return $urandom_range(99) < percent;
  endfunction

  function automatic int between(input int low, input int high);
    if (high <= low) begin
      return low;
    end
    return low + int'($urandom_range(high - low));
  endfunction

  // ==========================================================================
  // Case files
  // ==========================================================================

  // Each file is read twice, over a background of zeros and of ones. An
  // entry that differs between the two reads was not in the file, which
  // finds a missing file, a short file and a wrong count in any simulator.
  logic [159:0] hex_low  [HEX_DEPTH];
  logic [159:0] hex_high [HEX_DEPTH];

  function automatic string case_file(input string name, input string file);
    return {"tests/cases/", name, "/", file};
  endfunction

  task automatic load_hex(input string path, input int width, input int max_count,
                          output int count);
    logic [159:0] limit;

    for (int i = 0; i < HEX_DEPTH; i++) begin
      hex_low[i]  = '0;
      hex_high[i] = '1;
    end
    $readmemh(path, hex_low);
    $readmemh(path, hex_high);

    count = 0;
    if (hex_low[0] !== hex_high[0]) begin
      fail($sformatf("case file %s is missing or empty", path));
      return;
    end
    if (hex_low[0] > 160'(max_count)) begin
      fail($sformatf("case file %s: count %0d over the bench limit %0d", path,
                     hex_low[0], max_count));
      return;
    end
    count = int'(hex_low[0]);

    limit = (width >= 160) ? '1 : ((160'(1) << width) - 160'(1));
    for (int i = 1; i <= count; i++) begin
      if (hex_low[i] !== hex_high[i]) begin
        fail($sformatf("case file %s: %0d entries against a count of %0d", path,
                       i - 1, count));
        return;
      end
      if (hex_low[i] > limit) begin
        fail($sformatf("case file %s: entry %0d wider than %0d bits", path, i - 1, width));
        return;
      end
    end
    if (hex_low[count + 1] === hex_high[count + 1]) begin
      fail($sformatf("case file %s: more entries than its count of %0d", path, count));
      return;
    end
  endtask

endpackage
