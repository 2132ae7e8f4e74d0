// ============================================================================
// ipred_tb.sv
// Self-checking top-level testbench of ipred
// ============================================================================

`timescale 1ns/1ps

module ipred_tb;

  import ipred_tb_pkg::*;

  // ==========================================================================
  // Clocks, resets and ports
  // ==========================================================================

  localparam realtime PCLK_HALF_NS  = 5.0;
  localparam realtime PCLK_PHASE_NS = 2.357;
  localparam int      WRITEBACK_BEATS_PER_UNIT = 27;

  logic         clk     = 1'b0;
  logic         pclk    = 1'b0;
  logic         rst_n   = 1'b1;
  logic         presetn = 1'b1;

  logic         coef_valid;
  logic         coef_ready;
  logic [159:0] coef_data;
  logic         smp_valid;
  logic         smp_ready;
  logic [95:0]  smp_data;
  logic         lb_req_valid;
  logic         lb_req_ready;
  logic [79:0]  lb_req_data;
  logic         lb_rsp_valid;
  logic         lb_rsp_ready;
  logic [79:0]  lb_rsp_data;
  logic [11:0]  paddr;
  logic         psel;
  logic         penable;
  logic         pwrite;
  logic [31:0]  pwdata;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;
  logic [15:0]  scan_out;

  int           period_ps = 943;
  int           cycle     = 0;

  // Core clock from +period_ns, split into whole picoseconds
  initial begin
    real period_ns;

    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.943;
    end
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    forever begin
      #((period_ps - period_ps / 2) / 1000.0);
      clk = 1'b1;
      #((period_ps / 2) / 1000.0);
      clk = 1'b0;
    end
  end

  initial begin
    #(PCLK_PHASE_NS);
    forever begin
      pclk = 1'b1;
      #(PCLK_HALF_NS);
      pclk = 1'b0;
      #(PCLK_HALF_NS);
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ==========================================================================
  // Block
  // ==========================================================================

  ipred dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .pclk         (pclk),
    .presetn      (presetn),
    .coef_valid   (coef_valid),
    .coef_ready   (coef_ready),
    .coef_data    (coef_data),
    .smp_valid    (smp_valid),
    .smp_ready    (smp_ready),
    .smp_data     (smp_data),
    .lb_req_valid (lb_req_valid),
    .lb_req_ready (lb_req_ready),
    .lb_req_data  (lb_req_data),
    .lb_rsp_valid (lb_rsp_valid),
    .lb_rsp_ready (lb_rsp_ready),
    .lb_rsp_data  (lb_rsp_data),
    .paddr        (paddr),
    .psel         (psel),
    .penable      (penable),
    .pwrite       (pwrite),
    .pwdata       (pwdata),
    .prdata       (prdata),
    .pready       (pready),
    .pslverr      (pslverr),
    .scan_en      (1'b0),
    .scan_mode    (1'b0),
    .scan_in      (16'h0000),
    .scan_out     (scan_out)
  );

  // ==========================================================================
  // Neighbours of the block
  // ==========================================================================

  ipred_tb_coef_source u_coef (
    .clk        (clk),
    .rst_n      (rst_n),
    .cycle      (cycle),
    .coef_valid (coef_valid),
    .coef_ready (coef_ready),
    .coef_data  (coef_data)
  );

  ipred_tb_sample_sink u_sink (
    .clk       (clk),
    .rst_n     (rst_n),
    .cycle     (cycle),
    .smp_valid (smp_valid),
    .smp_ready (smp_ready),
    .smp_data  (smp_data)
  );

  ipred_tb_line_buffer u_lb (
    .clk          (clk),
    .rst_n        (rst_n),
    .cycle        (cycle),
    .lb_req_valid (lb_req_valid),
    .lb_req_ready (lb_req_ready),
    .lb_req_data  (lb_req_data),
    .lb_rsp_valid (lb_rsp_valid),
    .lb_rsp_ready (lb_rsp_ready),
    .lb_rsp_data  (lb_rsp_data)
  );

  ipred_tb_apb_master u_apb (
    .pclk    (pclk),
    .presetn (presetn),
    .psel    (psel),
    .penable (penable),
    .pwrite  (pwrite),
    .paddr   (paddr),
    .pwdata  (pwdata),
    .prdata  (prdata),
    .pready  (pready),
    .pslverr (pslverr)
  );

  // ==========================================================================
  // Link rules
  // ==========================================================================

  ipred_tb_link_check u_check_coef (
    .clk             (clk),
    .rst_n           (rst_n),
    .link            (LINK_COEF),
    .block_is_source (1'b0),
    .valid           (coef_valid),
    .ready           (coef_ready),
    .data            (coef_data)
  );

  ipred_tb_link_check u_check_sample (
    .clk             (clk),
    .rst_n           (rst_n),
    .link            (LINK_SAMPLE),
    .block_is_source (1'b1),
    .valid           (smp_valid),
    .ready           (smp_ready),
    .data            ({64'd0, smp_data})
  );

  ipred_tb_link_check u_check_lb_req (
    .clk             (clk),
    .rst_n           (rst_n),
    .link            (LINK_LB_REQ),
    .block_is_source (1'b1),
    .valid           (lb_req_valid),
    .ready           (lb_req_ready),
    .data            ({80'd0, lb_req_data})
  );

  ipred_tb_link_check u_check_lb_rsp (
    .clk             (clk),
    .rst_n           (rst_n),
    .link            (LINK_LB_RSP),
    .block_is_source (1'b0),
    .valid           (lb_rsp_valid),
    .ready           (lb_rsp_ready),
    .data            ({80'd0, lb_rsp_data})
  );

  // ==========================================================================
  // Run settings
  // ==========================================================================

  string       test_name    = "";
  string       case_name    = "";
  int          seed         = 1;
  int          max_cycles   = 400000;
  int          stall_cycles = 2500;
  realtime     reset_ns     = 40.0;
  logic [31:0] expected_regs [3];

  // ==========================================================================
  // Small helpers
  // ==========================================================================

  task automatic clk_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic pclk_cycles(input int count);
    repeat (count) @(posedge pclk);
  endtask

  // A delay of part of a core period, so that resets fall between edges
  task automatic odd_delay();
    #(between(60, period_ps - 60) / 1000.0);
  endtask

  function automatic realtime clk_period();
    return period_ps / 1000.0;
  endfunction

  // Longest time from rst_n falling to the APB side seeing the core in
  // reset: two core edges and three pclk edges
  function automatic realtime core_reset_view();
    return 2.0 * clk_period() + 6.0 * PCLK_HALF_NS + 0.1;
  endfunction

  // ==========================================================================
  // APB accesses
  // ==========================================================================

  task automatic apb_access(input bit write, input logic [11:0] address,
                            input logic [31:0] write_data, output logic [31:0] read_data,
                            output logic error);
    bit aborted;

    u_apb.access(write, address, write_data, read_data, error, aborted);
    if (aborted) begin
      fail($sformatf("APB access to %h aborted by presetn", address));
    end
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data,
                          output logic error);
    apb_access(1'b0, address, '0, data, error);
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data,
                           output logic error);
    logic [31:0] unused;

    apb_access(1'b1, address, data, unused, error);
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] value,
                             input logic error, input string what);
    logic [31:0] data;
    logic        got_error;

    apb_read(address, data, got_error);
    if (data !== value || got_error !== error) begin
      fail($sformatf("%s: read of %h gave %h pslverr %b, expected %h pslverr %b", what,
                     address, data, got_error, value, error));
    end
  endtask

  task automatic expect_write(input logic [11:0] address, input logic [31:0] value,
                              input logic error, input string what);
    logic got_error;

    apb_write(address, value, got_error);
    if (got_error !== error) begin
      fail($sformatf("%s: write of %h to %h gave pslverr %b, expected %b", what, value,
                     address, got_error, error));
    end
  endtask

  task automatic expect_no_wait(input string what);
    if (u_apb.wait_states != 0) begin
      fail($sformatf("%s took %0d wait states, expected none", what, u_apb.wait_states));
    end
  endtask

  // Set ENABLE and wait for the core to see it
  task automatic enable_block();
    logic [31:0] status;
    logic        error;

    expect_write(REG_CTRL, 32'h1, 1'b0, "enable");
    expect_no_wait("CTRL write");
    for (int poll = 0; poll < 20; poll++) begin
      apb_read(REG_STATUS, status, error);
      if (!error && status[0]) begin
        return;
      end
    end
    fail("STATUS.ENABLED did not follow CTRL.ENABLE");
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic arm_neighbours(input bit armed);
    u_sink.armed = armed;
    u_lb.armed   = armed;
  endtask

  task automatic power_on_reset();
    arm_neighbours(1'b0);
    rst_n   = 1'b0;
    presetn = 1'b0;
    #(60.0);
    odd_delay();
    presetn = 1'b1;
    odd_delay();
    rst_n = 1'b1;
    pclk_cycles(3);
    arm_neighbours(1'b1);
  endtask

  task automatic pulse_core_reset(input string point);
    $display("[%0.3f ns] rst_n asserted %s, cycle %0d", $realtime, point, cycle);
    rst_n = 1'b0;
    #(reset_ns);
    rst_n = 1'b1;
  endtask

  // ==========================================================================
  // Traffic settings
  // ==========================================================================

  task automatic set_traffic(input string kind);
    case (kind)
      "fast": begin
        u_coef.gap_percent   = 0;
        u_sink.ready_percent = 100;
        u_lb.ready_percent   = 100;
        u_lb.gap_percent     = 0;
        u_lb.latency_min     = 0;
        u_lb.latency_max     = 0;
      end
      "gentle": begin
        u_coef.gap_percent   = 10;
        u_sink.ready_percent = 85;
        u_lb.ready_percent   = 85;
        u_lb.gap_percent     = 10;
        u_lb.latency_min     = 0;
        u_lb.latency_max     = 8;
      end
      "random": begin
        u_coef.gap_percent   = 30;
        u_sink.ready_percent = 60;
        u_lb.ready_percent   = 65;
        u_lb.gap_percent     = 30;
        u_lb.latency_min     = 2;
        u_lb.latency_max     = 40;
      end
      default: begin
        fail($sformatf("unknown traffic setting %s", kind));
      end
    endcase
  endtask

  // ==========================================================================
  // Cases
  // ==========================================================================

  task automatic load_case(input string name);
    int count;

    u_coef.load(name);
    u_sink.load(name);
    u_lb.load(name);
    load_hex(case_file(name, "regs.hex"), 32, 3, count);
    if (count != 3) begin
      fail($sformatf("case %s: regs.hex holds %0d entries, not 3", name, count));
    end
    for (int i = 0; i < 3; i++) begin
      expected_regs[i] = hex_low[i + 1][31:0];
    end
    $display("[%0.3f ns] case %s: %0d coefficient beats, %0d sample beats, %0d reads, %0d write beats",
             $realtime, name, u_coef.beat_count, u_sink.expected_count,
             u_lb.expected_read_count, u_lb.expected_write_count);
  endtask

  // Expect every stream from its start and queue the whole input
  task automatic start_case();
    u_lb.restart();
    u_sink.restart();
    u_coef.start();
  endtask

  function automatic bit case_done();
    return u_coef.pending() == 0 && !coef_valid &&
           u_sink.received == u_sink.expected_count &&
           u_lb.read_index == u_lb.expected_read_count &&
           u_lb.write_index == u_lb.expected_write_count && u_lb.idle();
  endfunction

  function automatic int progress();
    return u_coef.accepted + u_sink.received + u_lb.read_index + u_lb.write_index;
  endfunction

  function automatic string case_state();
    return $sformatf("coef %0d of %0d accepted, samples %0d of %0d, reads %0d of %0d, write beats %0d of %0d",
                     u_coef.accepted, u_coef.beat_count, u_sink.received,
                     u_sink.expected_count, u_lb.read_index, u_lb.expected_read_count,
                     u_lb.write_index, u_lb.expected_write_count);
  endfunction

  // Wait for every stream to finish, let extra beats show, then compare the
  // registers. error_extra holds flags that the bench itself provoked.
  task automatic finish_case(input string name, input logic [31:0] error_extra);
    int          last_progress;
    int          still;
    logic [31:0] value;
    logic        error;

    last_progress = progress();
    still         = 0;
    while (!case_done()) begin
      @(posedge clk);
      if (progress() != last_progress) begin
        last_progress = progress();
        still         = 0;
      end else begin
        still = still + 1;
        if (still > STALL_LIMIT) begin
          fail($sformatf("case %s stalled for %0d cycles: %s", name, STALL_LIMIT,
                         case_state()));
        end
      end
    end
    clk_cycles(300);

    expect_read(REG_ERROR, expected_regs[0] | error_extra, 1'b0, {"ERROR after ", name});
    expect_read(REG_UNITS, expected_regs[1], 1'b0, {"UNITS after ", name});
    expect_read(REG_CUS, expected_regs[2], 1'b0, {"CUS after ", name});

    // With the last unit closed and written back nothing is in flight
    if (u_sink.expected_count > 0 && u_sink.expected[u_sink.expected_count - 1][92]) begin
      apb_read(REG_STATUS, value, error);
      if (error || value[1]) begin
        fail($sformatf("STATUS %h pslverr %b after %s, expected BUSY low", value, error,
                       name));
      end
    end
    $display("[%0.3f ns] case %s passed: %s", $realtime, name, case_state());
  endtask

  // Held beats of a case, each with the sample beats sent before it
  int hold_beat [$];
  int hold_owed [$];

  task automatic load_holds(input string name);
    int count;

    load_hex(case_file(name, "hold.hex"), 64, 16, count);
    hold_beat.delete();
    hold_owed.delete();
    for (int i = 0; i < count; i++) begin
      hold_beat.push_back(int'(hex_low[i + 1][31:0]));
      hold_owed.push_back(int'(hex_low[i + 1][63:32]));
    end
  endtask

  // Each held beat waits until the block has sent every sample beat before
  // it, then the source goes on at its rate
  task automatic release_holds(input string name);
    foreach (hold_beat[i]) begin
      u_coef.hold_at = hold_beat[i];
      while (u_coef.accepted != hold_beat[i] || u_sink.received < hold_owed[i]) begin
        @(posedge clk);
      end
      $display("[%0.3f ns] case %s: coefficient beat %0d released after %0d sample beats",
               $realtime, name, hold_beat[i], u_sink.received);
      u_coef.hold_at = -1;
    end
  endtask

  task automatic run_held_case(input string name, input string traffic);
    set_traffic(traffic);
    load_case(name);
    load_holds(name);
    fork
      release_holds(name);
    join_none
    start_case();
    finish_case(name, '0);
    if (u_coef.hold_at >= 0) begin
      fail($sformatf("case %s: coefficient beat %0d was never released", name,
                     u_coef.hold_at));
    end
  endtask

  task automatic run_case(input string name, input string traffic);
    set_traffic(traffic);
    load_case(name);
    start_case();
    finish_case(name, '0);
  endtask

  // ==========================================================================
  // Throughput runs
  // ==========================================================================

  // From power-on with the input full and the output always ready
  task automatic run_fast_case(input string name);
    power_on_reset();
    set_traffic("fast");
    enable_block();
    load_case(name);
    start_case();
    finish_case(name, '0);
  endtask

  task automatic test_throughput(input string name, input string figure);
    int unit_cycles;
    int bound;

    run_fast_case(name);

    if (u_sink.eou_cycles.size() < 2) begin
      fail($sformatf("case %s ended fewer than two units", name));
    end
    unit_cycles = (u_sink.eou_cycles[1] - u_sink.eou_cycles[0]) / 16;
    $display("FIGURE lanes %0d", ipred_pkg::LANES);
    $display("FIGURE %s %0d", figure, unit_cycles);
    if (figure == "isp_unit_cycles") begin
      $display("FIGURE cycles %0d", u_sink.last_cycle - u_coef.first_cycle);
    end

    // Four SPs of 64 samples a CU, each within the 28-cycle loop
    bound = 4 * (28 + 64 / ipred_pkg::LANES);
    if (unit_cycles > bound) begin
      fail($sformatf("case %s: %0d cycles a CU, over the bound of %0d", name, unit_cycles,
                     bound));
    end
  endtask

  // The 4x16 SPs, then 16x4 and 4x16 SPs after 4x4 SPs in coding-tree
  // order, which must also meet the loop bound: at the unit's left edge,
  // in the left column, and in the unit's top row after a 4x4 SP that is
  // not their neighbour
  task automatic test_vertical();
    test_throughput("vertical", "vertical_unit_cycles");

    odd_delay();
    pulse_core_reset("between cases");
    run_case("left_edge", "fast");

    odd_delay();
    pulse_core_reset("between cases");
    run_case("column_order", "fast");

    odd_delay();
    pulse_core_reset("between cases");
    run_case("top_row", "fast");
  endtask

  // ==========================================================================
  // Cycles by CU shape
  // ==========================================================================

  // Shape and split of a CU header, such as 32x8_horizontal
  function automatic string cu_kind(input logic [159:0] header);
    string split;

    case (header[13:12])
      2'd0:    split = "none";
      2'd1:    split = "horizontal";
      default: split = "vertical";
    endcase
    return $sformatf("%0dx%0d_%s", 4 << header[9:8], 4 << header[11:10], split);
  endfunction

  // The cycles of a CU run from the last sample beat of the CU before it to
  // its own last beat. The figure of a kind is their mean, rounded down, over
  // the CUs that follow a CU of the same kind, so that the first CU of each
  // run, which carries the change of kind and the pipeline fill, is left out.
  task automatic test_shapes();
    string name;
    string kinds [$];
    string order [$];
    int    total [string];
    int    count [string];
    int    cycles;
    int    figure;
    int    bound;

    name = (case_name != "") ? case_name : "shapes";
    run_fast_case(name);

    // Kind of every CU, in stream order
    for (int i = 0; i < u_coef.beat_count; i++) begin
      if (u_coef.beats[i][159:157] == 3'd2) begin
        kinds.push_back(cu_kind(u_coef.beats[i]));
      end
    end
    if (kinds.size() != u_sink.eoc_cycles.size()) begin
      fail($sformatf("case %s: %0d CU headers against %0d CU ends", name, kinds.size(),
                     u_sink.eoc_cycles.size()));
    end

    // Steady-state cycles by kind
    for (int i = 0; i < kinds.size(); i++) begin
      cycles = (i > 0) ? u_sink.eoc_cycles[i] - u_sink.eoc_cycles[i - 1] : 0;
      if (!total.exists(kinds[i])) begin
        order.push_back(kinds[i]);
        total[kinds[i]] = 0;
        count[kinds[i]] = 0;
      end
      if (i > 0 && kinds[i] == kinds[i - 1]) begin
        total[kinds[i]] = total[kinds[i]] + cycles;
        count[kinds[i]] = count[kinds[i]] + 1;
      end
      $display("[%0.3f ns] CU %0d %s ended at cycle %0d, %0d cycles", $realtime, i, kinds[i],
               u_sink.eoc_cycles[i], cycles);
    end

    $display("FIGURE lanes %0d", ipred_pkg::LANES);
    foreach (order[k]) begin
      if (count[order[k]] == 0) begin
        fail($sformatf("case %s: no %s CU follows another", name, order[k]));
        continue;
      end
      figure = total[order[k]] / count[order[k]];
      $display("FIGURE shape_cycles_%s %0d", order[k], figure);

      // Four SPs of 64 samples, each within the 28-cycle loop
      bound = 4 * (28 + 64 / ipred_pkg::LANES);
      if ((order[k] == "16x16_horizontal" || order[k] == "16x16_vertical") && figure > bound) begin
        fail($sformatf("case %s: %0d cycles a %s CU, over the bound of %0d", name, figure,
                       order[k], bound));
      end
    end
  endtask

  // ==========================================================================
  // Case runs
  // ==========================================================================

  task automatic test_case(input string name, input string traffic);
    power_on_reset();
    enable_block();
    run_case(name, traffic);
  endtask

  // Three random cases in an order set by the seed, with a core reset
  // between them
  task automatic test_random();
    string names [3] = '{"random1", "random2", "random3"};

    power_on_reset();
    enable_block();
    for (int i = 0; i < 3; i++) begin
      if (i > 0) begin
        odd_delay();
        pulse_core_reset("between cases");
      end
      run_case(names[(seed - 1 + i) % 3], "random");
    end
  endtask

  task automatic test_malformed();
    power_on_reset();
    enable_block();
    set_traffic("gentle");
    load_case("malformed");

    // Response beat with no read outstanding
    u_lb.restart();
    u_lb.stray_request = 1'b1;
    for (int wait_cycles = 0; u_lb.stray_sent == 0; wait_cycles++) begin
      if (wait_cycles > 500) begin
        fail("line-buffer response with no read outstanding was never taken");
      end
      @(posedge clk);
    end
    clk_cycles(20);
    expect_read(REG_ERROR, 32'h1 << ERROR_LB, 1'b0, "ERROR after a stray response");

    start_case();
    finish_case("malformed", 32'h1 << ERROR_LB);

    odd_delay();
    pulse_core_reset("between cases");
    run_case("unit_ended", "gentle");
  endtask

  // Modes with the output stalled once, a third of the way in, then the
  // negative angles, the neighbours below and the above-left corner of
  // held-over units, each after a core reset
  task automatic test_modes();
    power_on_reset();
    enable_block();
    set_traffic("gentle");
    load_case("modes");
    u_sink.stall_at     = u_sink.expected_count / 3;
    u_sink.stall_cycles = stall_cycles;
    start_case();
    finish_case("modes", '0);
    if (!u_sink.stall_done) begin
      fail("modes: the output stall never started");
    end

    odd_delay();
    pulse_core_reset("between cases");
    run_case("angles", "gentle");

    odd_delay();
    pulse_core_reset("between cases");
    run_case("neighbours", "gentle");

    odd_delay();
    pulse_core_reset("between cases");
    run_case("corner", "gentle");
  endtask

  // ==========================================================================
  // Flat units
  // ==========================================================================

  // With no neighbour available, or only line-buffer lines of 512, every
  // reference and prediction is 512 and every template cost is zero. A DC
  // coefficient alone then gives a flat residual, so these units need no
  // model. Through the 8x8 DCT-II (basis 64, shifts 7 and 10) a DC of 3199
  // adds 100 and a DC of -3201 subtracts 100.
  localparam int FLAT_DC_UP   = 3199;
  localparam int FLAT_DC_DOWN = -3201;

  function automatic logic [159:0] unit_beat(input int ux, input int uy, input bit above);
    logic [159:0] beat;

    beat           = '0;
    beat[159:157]  = 3'd1;
    beat[9:0]      = 10'(ux);
    beat[19:10]    = 10'(uy);
    beat[21]       = above;
    return beat;
  endfunction

  // An 8x8 CU at the unit's left edge, without split, DCT-II both ways
  function automatic logic [159:0] edge_cu_beat(input int top, input bit last);
    int           modes [6] = '{2, 18, 34, 50, 66, 10};
    logic [159:0] beat;

    beat           = '0;
    beat[159:157]  = 3'd2;
    beat[7:4]      = 4'(top / 4);
    beat[9:8]      = 2'd1;
    beat[11:10]    = 2'd1;
    for (int c = 0; c < 6; c++) begin
      beat[14 + 7 * c +: 7] = 7'(modes[c]);
    end
    beat[60]       = last;
    return beat;
  endfunction

  function automatic logic [95:0] flat_sample_beat(input int value, input int y, input bit eoc,
                                                   input bit eou);
    logic [95:0] beat;

    beat           = '0;
    for (int i = 0; i < 8; i++) begin
      beat[10 * i +: 10] = 10'(value);
    end
    beat[89:84]    = 6'(y);
    beat[91]       = eoc;
    beat[92]       = eou;
    return beat;
  endfunction

  function automatic logic [79:0] lb_command(input int op, input int line, input int x,
                                             input int beats);
    logic [79:0] beat;

    beat           = '0;
    beat[1:0]      = 2'(op);
    beat[3:2]      = 2'(line);
    beat[16:4]     = 13'(x);
    beat[21:17]    = 5'(beats);
    return beat;
  endfunction

  // One unit holding only an edge CU at row top, flagged last. Rows that it
  // does not cover are written back as 512.
  task automatic add_flat_unit(input int ux, input int uy, input bit reads, input int dc,
                               input int top);
    logic [159:0] coefficients;
    logic [79:0]  line_data;
    int           value;

    value = 512 + ((dc > 0) ? 100 : -100);

    u_coef.beats[u_coef.beat_count]     = unit_beat(ux, uy, reads);
    u_coef.beats[u_coef.beat_count + 1] = edge_cu_beat(top, 1'b1);
    u_coef.beat_count                   = u_coef.beat_count + 2;
    for (int b = 0; b < 8; b++) begin
      coefficients          = '0;
      coefficients[159:157] = 3'd3;
      if (b == 0) begin
        coefficients[15:0] = 16'(dc);
      end
      u_coef.beats[u_coef.beat_count] = coefficients;
      u_coef.beat_count               = u_coef.beat_count + 1;
    end

    for (int y = top; y < top + 8; y++) begin
      u_sink.expected[u_sink.expected_count] = flat_sample_beat(value, y, y == top + 7,
                                                                y == top + 7);
      u_sink.expected_count                  = u_sink.expected_count + 1;
    end

    if (reads) begin
      for (int line = 0; line < 3; line++) begin
        u_lb.expected_reads[u_lb.expected_read_count] = lb_command(1, line, 64 * ux, 8);
        u_lb.expected_read_count                      = u_lb.expected_read_count + 1;
      end
    end

    for (int line = 0; line < 3; line++) begin
      u_lb.expected_writes[u_lb.expected_write_count] = lb_command(2, line, 64 * ux, 8);
      u_lb.expected_write_count                       = u_lb.expected_write_count + 1;
      for (int b = 0; b < 8; b++) begin
        line_data = '0;
        for (int i = 0; i < 8; i++) begin
          line_data[10 * i +: 10] = (b == 0 && 61 + line >= top && 61 + line < top + 8) ?
                                    10'(value) : 10'd512;
        end
        u_lb.expected_writes[u_lb.expected_write_count] = line_data;
        u_lb.expected_write_count                       = u_lb.expected_write_count + 1;
      end
    end
  endtask

  task automatic flat_pair(input int top, input string name);
    u_coef.beat_count     = 0;
    u_sink.expected_count = 0;
    u_lb.clear();
    add_flat_unit(0, 1, 1'b1, FLAT_DC_UP, top);
    add_flat_unit(1, 1, 1'b0, FLAT_DC_DOWN, top);
    expected_regs = '{32'h0, 32'h2, 32'h2};
    $display("[%0.3f ns] %s: %0d coefficient beats, %0d sample beats, %0d reads, %0d write beats",
             $realtime, name, u_coef.beat_count, u_sink.expected_count,
             u_lb.expected_read_count, u_lb.expected_write_count);
    start_case();
    finish_case(name, '0);
  endtask

  // Two pairs of one-CU units, the second unit of each on the bank words of
  // the first. In the first pair the output is stalled until both units wait,
  // and the line buffer stalls after the read of line 0, so the second unit
  // must wait for the drain and the first must still read lines 1 and 2. In
  // the second pair both CUs hold rows 56 to 63 and the write-back stalls
  // after its first command, so the second unit must also wait until the
  // write-back has read those rows.
  task automatic flat_units();
    u_lb.read_stall     = 200;
    u_sink.stall_at     = 0;
    u_sink.stall_cycles = 800;
    flat_pair(0, "flat units at the top");
    if (!u_sink.stall_done) begin
      fail("flat units: the output stall never started");
    end
    u_lb.read_stall = 0;
    u_sink.stall_at = -1;

    odd_delay();
    pulse_core_reset("between the flat pairs");
    u_lb.stall_cycles = 400;
    u_lb.stall_done   = 1'b0;
    flat_pair(56, "flat units at the bottom");
    if (!u_lb.stall_done) begin
      fail("flat units: no write-back came to stall");
    end
  endtask

  task automatic test_lbstall();
    power_on_reset();
    enable_block();
    set_traffic("fast");
    flat_units();

    odd_delay();
    pulse_core_reset("after the flat units");
    u_lb.stall_cycles = stall_cycles;
    u_lb.stall_done   = 1'b0;
    load_case("lbstall");
    start_case();
    finish_case("lbstall", '0);
    if (!u_lb.stall_done) begin
      fail("lbstall: no write-back came to stall");
    end

    odd_delay();
    pulse_core_reset("between cases");
    u_lb.stall_cycles = 0;
    run_held_case("late_reference", "fast");
  endtask

  // ==========================================================================
  // Core reset
  // ==========================================================================

  // Access in the first pclk cycle after rst_n rises. The core may still be
  // in reset for it, so an error with zero data is as good as a status.
  task automatic status_after_core_reset();
    logic [31:0] value;
    logic        error;

    apb_read(REG_STATUS, value, error);
    if (error ? (value !== '0) : (value[31:2] !== '0 || value[0] !== 1'b1)) begin
      fail($sformatf("STATUS right after rst_n gave %h pslverr %b", value, error));
    end
  endtask

  // STATUS read or ERROR write with rst_n falling at a given time from its
  // setup edge. The access must end in an error when it lasts long enough
  // for the APB side to have seen the reset.
  task automatic access_across_core_reset(input realtime offset, input bit write);
    logic [31:0] value;
    logic        error;
    realtime     fall;
    realtime     setup;
    bit          strict;
    string       what;

    @(posedge pclk);
    setup = $realtime + 4.0 * PCLK_HALF_NS;
    fall  = setup + offset;
    fork
      begin
        #(fall - $realtime);
        rst_n = 1'b0;
        #(reset_ns);
        rst_n = 1'b1;
      end
      begin
        pclk_cycles(1);
        if (write) begin
          apb_write(REG_ERROR, 32'h0000_003F, error);
          value = '0;
        end else begin
          apb_read(REG_STATUS, value, error);
        end
      end
    join

    what   = write ? "ERROR write" : "STATUS read";
    strict = (u_apb.access_end - fall) > core_reset_view() || offset < -3.0;
    if (error ? (value !== '0) : (strict || value[31:2] !== '0 || (!write && !value[0]))) begin
      fail($sformatf("%s with rst_n falling %0.1f ns from its setup gave %h pslverr %b, ended %0.1f ns after the fall",
                     what, offset, value, error, u_apb.access_end - fall));
    end

    while (!rst_n) begin
      @(posedge pclk);
    end
    pclk_cycles(4);
    expect_read(REG_STATUS, 32'h1, 1'b0, "STATUS after an idle core reset");
  endtask

  task automatic wait_for_samples(input int count);
    for (int wait_cycles = 0; u_sink.received < count; wait_cycles++) begin
      if (wait_cycles > STALL_LIMIT) begin
        fail($sformatf("fewer than %0d sample beats came: %s", count, case_state()));
      end
      @(posedge clk);
    end
  endtask

  task automatic run_until_read_burst();
    for (int wait_cycles = 0; !u_lb.in_read_burst; wait_cycles++) begin
      if (wait_cycles > STALL_LIMIT) begin
        fail("no line-buffer read burst to reset in");
      end
      @(posedge clk);
    end
  endtask

  task automatic run_until_write_burst();
    for (int wait_cycles = 0; !u_lb.write_burst_open(); wait_cycles++) begin
      if (wait_cycles > 4 * STALL_LIMIT) begin
        fail("no write-back burst to reset in");
      end
      @(posedge clk);
    end
  endtask

  // Restart the case at once, so the first beat meets the first ready edge
  task automatic restart_after_core_reset();
    start_case();
    status_after_core_reset();
  endtask

  task automatic test_reset_core();
    string       name;
    logic [31:0] value;
    logic        error;
    realtime     fall;
    realtime     offsets [12] = '{-19.3, -3.7, 0.4, 2.9, 7.3, 12.1, 18.7, 26.3, 33.9, 41.5,
                                  48.2, 55.7};

    name = (case_name != "") ? case_name : "lbstall";
    power_on_reset();
    enable_block();
    set_traffic("gentle");
    load_case(name);

    // Read burst
    start_case();
    run_until_read_burst();
    odd_delay();
    pulse_core_reset("during a line-buffer read burst");
    restart_after_core_reset();

    // Write-back burst
    run_until_write_burst();
    odd_delay();
    pulse_core_reset("during a write-back burst");
    restart_after_core_reset();

    // APB access waiting on the core
    wait_for_samples(u_sink.beats_through_unit(1) / 10);
    fork
      begin
        apb_read(REG_STATUS, value, error);
      end
      begin
        while (!u_apb.waiting) begin
          if (!u_apb.busy) begin
            fail("STATUS read ended without waiting on the core");
          end
          @(posedge clk);
        end
        odd_delay();
        fall = $realtime;
        pulse_core_reset("during a STATUS read");
        start_case();
      end
    join
    if (error ? (value !== '0) :
        (u_apb.access_end - fall > core_reset_view() || value[31:2] !== '0)) begin
      fail($sformatf("STATUS read across rst_n gave %h pslverr %b, ended %0.1f ns after the fall",
                     value, error, u_apb.access_end - fall));
    end
    finish_case(name, '0);

    // Idle core, rst_n at each stage of a STATUS read and an ERROR write
    foreach (offsets[i]) begin
      access_across_core_reset(offsets[i], 1'b0);
      access_across_core_reset(offsets[i], 1'b1);
    end
  endtask

  // ==========================================================================
  // APB reset
  // ==========================================================================

  // STATUS read abandoned by presetn at a given time from its setup edge,
  // then a first access in the first cycle after the release
  task automatic status_across_apb_reset(input realtime offset, inout int abandoned);
    logic [31:0] value;
    logic        error;
    bit          aborted;
    realtime     fall;

    @(posedge pclk);
    fall = $realtime + 4.0 * PCLK_HALF_NS + offset;
    fork
      begin
        #(fall - $realtime);
        presetn = 1'b0;
        #(reset_ns);
        presetn = 1'b1;
      end
      begin
        pclk_cycles(1);
        u_apb.access(1'b0, REG_STATUS, '0, value, error, aborted);
        if (aborted) begin
          abandoned = abandoned + 1;
        end else if (error || value[31:1] !== '0) begin
          fail($sformatf("STATUS before presetn gave %h pslverr %b", value, error));
        end
      end
    join
    while (!presetn) begin
      @(posedge pclk);
    end
    expect_read(REG_STATUS, 32'h0, 1'b0, "STATUS in the first cycle after presetn");
    enable_block();
  endtask

  task automatic test_reset_apb();
    string       name;
    logic [31:0] value;
    logic        error;
    bit          aborted;
    realtime     fall;
    int          units;
    int          abandoned;
    realtime     offsets [9] = '{3.1, 10.4, 13.9, 17.3, 23.6, 31.2, 38.8, 46.1, 53.5};

    name = (case_name != "") ? case_name : "lbstall";
    power_on_reset();
    enable_block();

    // Idle core, presetn at each stage of a STATUS read
    abandoned = 0;
    foreach (offsets[i]) begin
      status_across_apb_reset(offsets[i], abandoned);
    end
    if (abandoned == 0) begin
      fail("presetn never met a STATUS read in flight");
    end

    // Mid-traffic, during a STATUS read
    set_traffic("gentle");
    load_case(name);
    start_case();
    wait_for_samples(u_sink.beats_through_unit(1) / 5);
    if (u_coef.unit_headers != 1) begin
      fail($sformatf("reset_apb: %0d unit headers taken before presetn, expected 1",
                     u_coef.unit_headers));
    end
    fork
      begin
        u_apb.access(1'b0, REG_STATUS, '0, value, error, aborted);
      end
      begin
        while (!u_apb.waiting) begin
          if (!u_apb.busy) begin
            fail("STATUS read ended without waiting on the core");
          end
          @(posedge pclk);
        end
        #(3.1);
        fall = $realtime;
        $display("[%0.3f ns] presetn asserted during a STATUS read, cycle %0d", $realtime,
                 cycle);
        presetn = 1'b0;
        #(reset_ns);
        presetn = 1'b1;
      end
    join
    if (!aborted) begin
      fail("the STATUS read ended before presetn fell");
    end

    // First access right after the release
    expect_read(REG_CTRL, 32'h0, 1'b0, "CTRL in the first cycle after presetn");
    expect_no_wait("first CTRL read after presetn");
    apb_read(REG_STATUS, value, error);
    if (error || value[0] !== 1'b0) begin
      fail($sformatf("STATUS %h pslverr %b after presetn, expected ENABLED low", value,
                     error));
    end

    // The open unit finishes and the block stops at its end
    for (int poll = 0; value[1]; poll++) begin
      if (poll > 2000) begin
        fail("BUSY stayed high after ENABLE was cleared");
      end
      apb_read(REG_STATUS, value, error);
    end
    clk_cycles(500);
    units = u_coef.unit_headers;
    if (u_coef.last_unit_header_time > fall + reset_ns) begin
      fail($sformatf("a unit header was taken at %0.3f ns, after ENABLE was cleared",
                     u_coef.last_unit_header_time));
    end
    if (u_sink.received != u_sink.beats_through_unit(units)) begin
      fail($sformatf("%0d sample beats after stopping at the end of unit %0d, expected %0d",
                     u_sink.received, units - 1, u_sink.beats_through_unit(units)));
    end
    if (u_lb.write_index != WRITEBACK_BEATS_PER_UNIT * units) begin
      fail($sformatf("%0d write-back beats after stopping at the end of unit %0d, expected %0d",
                     u_lb.write_index, units - 1, WRITEBACK_BEATS_PER_UNIT * units));
    end
    if (u_coef.pending() == 0 || u_coef.front()[159:157] != 3'd1 || !coef_valid) begin
      fail("the next unit header is not waiting after the block stopped");
    end
    $display("[%0.3f ns] stopped after unit %0d with %0d sample beats", $realtime, units - 1,
             u_sink.received);

    // Enable again and finish
    enable_block();
    finish_case(name, '0);
  endtask

  // ==========================================================================
  // Both resets
  // ==========================================================================

  task automatic pulse_both_resets(input string point);
    $display("[%0.3f ns] rst_n and presetn asserted %s, cycle %0d", $realtime, point, cycle);
    rst_n   = 1'b0;
    presetn = 1'b0;
    #(reset_ns);
    rst_n   = 1'b1;
    presetn = 1'b1;
  endtask

  // First accesses on every port right after the release: the case is
  // queued at once and CTRL is read in the first pclk cycle
  task automatic after_both_resets();
    start_case();
    expect_read(REG_CTRL, 32'h0, 1'b0, "CTRL in the first cycle after both resets");
    expect_no_wait("first CTRL read after both resets");
    enable_block();
  endtask

  // Both resets at a given time from the setup edge of a STATUS read
  task automatic status_across_both_resets(input realtime offset);
    logic [31:0] value;
    logic        error;
    bit          aborted;
    realtime     fall;

    @(posedge pclk);
    fall = $realtime + 4.0 * PCLK_HALF_NS + offset;
    fork
      begin
        #(fall - $realtime);
        pulse_both_resets($sformatf("%0.1f ns from the setup of a STATUS read", offset));
      end
      begin
        pclk_cycles(1);
        u_apb.access(1'b0, REG_STATUS, '0, value, error, aborted);
        if (!aborted && (error ? (value !== '0) : (value !== 32'h1))) begin
          fail($sformatf("STATUS before both resets gave %h pslverr %b", value, error));
        end
      end
    join
    while (!presetn) begin
      @(posedge pclk);
    end
    expect_read(REG_CTRL, 32'h0, 1'b0, "CTRL in the first cycle after both resets");
    expect_no_wait("first CTRL read after both resets");
    apb_read(REG_STATUS, value, error);
    if (value !== '0) begin
      fail($sformatf("STATUS after both resets gave %h pslverr %b", value, error));
    end
    enable_block();
  endtask

  task automatic test_reset_both();
    string   name;
    realtime offsets [7] = '{-6.1, 3.7, 12.9, 24.3, 35.8, 47.2, 56.9};

    name = (case_name != "") ? case_name : "edges";

    // The block starts from whatever state the simulator gives it
    arm_neighbours(1'b0);
    rst_n   = 1'b1;
    presetn = 1'b1;
    #(between(10000, 60000) / 1000.0);
    pulse_both_resets("from the start state");
    arm_neighbours(1'b1);
    expect_read(REG_CTRL, 32'h0, 1'b0, "CTRL in the first cycle after both resets");
    expect_no_wait("first CTRL read after both resets");
    enable_block();

    // Idle block, both resets at each stage of a STATUS read
    foreach (offsets[i]) begin
      status_across_both_resets(offsets[i]);
    end

    // Traffic from the first cycle after a release
    set_traffic("gentle");
    load_case(name);
    pulse_both_resets("before the case");
    after_both_resets();

    // Again in mid-traffic
    wait_for_samples(between(1, u_sink.beats_through_unit(1) / 2));
    odd_delay();
    pulse_both_resets("in mid-traffic");
    after_both_resets();
    finish_case(name, '0);
  endtask

  // ==========================================================================
  // Registers
  // ==========================================================================

  task automatic test_apb();
    logic [31:0] value;
    logic        error;
    bit          aborted;
    int          core_period_ps;
    logic [11:0] unmapped [6] = '{12'h018, 12'h01C, 12'h020, 12'h100, 12'h800, 12'hFFC};
    string       name;

    name = (case_name != "") ? case_name : "modes";
    power_on_reset();
    u_lb.clear();
    u_sink.clear();

    // Reset values
    expect_read(REG_CTRL, 32'h0, 1'b0, "CTRL reset value");
    expect_no_wait("CTRL read");
    expect_read(REG_STATUS, 32'h0, 1'b0, "STATUS reset value");
    expect_read(REG_ERROR, 32'h0, 1'b0, "ERROR reset value");
    expect_read(REG_UNITS, 32'h0, 1'b0, "UNITS reset value");
    expect_read(REG_CUS, 32'h0, 1'b0, "CUS reset value");
    expect_read(REG_ID, ID_VALUE, 1'b0, "ID");
    expect_no_wait("ID read");

    // Unmapped offsets
    foreach (unmapped[i]) begin
      expect_read(unmapped[i], 32'h0, 1'b1, "unmapped read");
      expect_write(unmapped[i], 32'hFFFF_FFFF, 1'b1, "unmapped write");
    end

    // Read-only registers
    expect_write(REG_STATUS, 32'hFFFF_FFFF, 1'b1, "STATUS write");
    expect_write(REG_UNITS, 32'hFFFF_FFFF, 1'b1, "UNITS write");
    expect_write(REG_CUS, 32'hFFFF_FFFF, 1'b1, "CUS write");
    expect_write(REG_ID, 32'h0, 1'b1, "ID write");
    expect_read(REG_STATUS, 32'h0, 1'b0, "STATUS after a write");
    expect_read(REG_UNITS, 32'h0, 1'b0, "UNITS after a write");
    expect_read(REG_CUS, 32'h0, 1'b0, "CUS after a write");
    expect_read(REG_ID, ID_VALUE, 1'b0, "ID after a write");

    // CTRL bits
    expect_write(REG_CTRL, 32'hFFFF_FFFE, 1'b0, "CTRL write");
    expect_read(REG_CTRL, 32'h0, 1'b0, "CTRL unused bits");
    expect_write(REG_CTRL, 32'hFFFF_FFFF, 1'b0, "CTRL write");
    expect_read(REG_CTRL, 32'h1, 1'b0, "CTRL.ENABLE");
    enable_block();
    expect_read(REG_STATUS, 32'h1, 1'b0, "STATUS enabled and idle");

    // Unit open with two bad kinds and a stray coefficient beat
    u_coef.push({3'd1, 157'd0});
    u_coef.push({3'd0, 157'd0});
    u_coef.push({3'd7, 157'd0});
    u_coef.push({3'd3, 157'd0});
    while (u_coef.pending() > 0) begin
      @(posedge clk);
    end
    clk_cycles(30);
    expect_read(REG_STATUS, 32'h3, 1'b0, "STATUS with a unit open");
    expect_read(REG_ERROR, (32'h1 << ERROR_KIND) | (32'h1 << ERROR_EXTRA), 1'b0,
                "ERROR after bad kinds and a stray coefficient");

    // CU header with isp 3
    u_coef.push({3'd2, 97'd0, 2'd0, 2'd0, {6{7'd2}}, 2'd3, 2'd0, 2'd0, 4'd0, 4'd0});
    while (u_coef.pending() > 0) begin
      @(posedge clk);
    end
    clk_cycles(30);
    expect_read(REG_ERROR, (32'h1 << ERROR_KIND) | (32'h1 << ERROR_CU) |
                (32'h1 << ERROR_EXTRA), 1'b0, "ERROR after a bad CU header");

    // Write one to clear, bit by bit
    expect_write(REG_ERROR, 32'h1 << ERROR_KIND, 1'b0, "ERROR clear");
    expect_read(REG_ERROR, (32'h1 << ERROR_CU) | (32'h1 << ERROR_EXTRA), 1'b0,
                "ERROR after clearing KIND");
    expect_write(REG_ERROR, 32'h0, 1'b0, "ERROR write of zero");
    expect_read(REG_ERROR, (32'h1 << ERROR_CU) | (32'h1 << ERROR_EXTRA), 1'b0,
                "ERROR after writing zero");
    expect_write(REG_ERROR, 32'hFFFF_FFC0, 1'b0, "ERROR write of unused bits");
    expect_read(REG_ERROR, (32'h1 << ERROR_CU) | (32'h1 << ERROR_EXTRA), 1'b0,
                "ERROR after writing unused bits");
    expect_write(REG_ERROR, 32'hFFFF_FFFF, 1'b0, "ERROR clear all");
    expect_read(REG_ERROR, 32'h0, 1'b0, "ERROR after clearing all");
    expect_read(REG_UNITS, 32'h0, 1'b0, "UNITS with no unit done");
    expect_read(REG_CUS, 32'h0, 1'b0, "CUS with no CU done");

    // A core reset closes the unit and keeps CTRL
    odd_delay();
    pulse_core_reset("with a unit open");
    clk_cycles(10);
    expect_read(REG_CTRL, 32'h1, 1'b0, "CTRL after rst_n");
    expect_read(REG_STATUS, 32'h1, 1'b0, "STATUS after rst_n");

    // Counters from a real case, then read-only writes
    run_case(name, "gentle");
    expect_write(REG_UNITS, 32'h0, 1'b1, "UNITS write");
    expect_write(REG_CUS, 32'h0, 1'b1, "CUS write");
    expect_read(REG_UNITS, expected_regs[1], 1'b0, "UNITS after a write");
    expect_read(REG_CUS, expected_regs[2], 1'b0, "CUS after a write");

    // Back-to-back accesses, each setup phase in the cycle after the access
    // before
    u_apb.back_to_back = 1'b1;
    expect_read(REG_ERROR, expected_regs[0], 1'b0, "ERROR back to back");
    expect_read(REG_STATUS, 32'h1, 1'b0, "STATUS back to back");
    expect_read(REG_CUS, expected_regs[2], 1'b0, "CUS back to back");
    expect_read(REG_UNITS, expected_regs[1], 1'b0, "UNITS back to back");
    expect_read(REG_STATUS, 32'h1, 1'b0, "STATUS back to back");
    expect_write(REG_ERROR, 32'h0000_003F, 1'b0, "ERROR clear back to back");
    expect_read(REG_ERROR, 32'h0, 1'b0, "ERROR back to back");
    expect_read(REG_CTRL, 32'h1, 1'b0, "CTRL back to back");
    expect_read(REG_UNITS, expected_regs[1], 1'b0, "UNITS back to back");
    expect_read(REG_ID, ID_VALUE, 1'b0, "ID back to back");
    expect_read(REG_CUS, expected_regs[2], 1'b0, "CUS back to back");
    u_apb.back_to_back = 1'b0;
    u_apb.release_bus();

    // The handshake holds its operation until the acknowledge, whatever the
    // ratio of the clocks. At 943 ps the core takes a request within one
    // pclk cycle, so the reads are repeated with clk slowed to 6 ns, where
    // the request crosses a pclk edge before the core takes it.
    core_period_ps = period_ps;
    period_ps      = 6000;
    clk_cycles(4);
    expect_read(REG_STATUS, 32'h1, 1'b0, "STATUS with clk at 6 ns");
    expect_read(REG_CUS, expected_regs[2], 1'b0, "CUS with clk at 6 ns");
    expect_read(REG_ERROR, 32'h0, 1'b0, "ERROR with clk at 6 ns");
    expect_read(REG_UNITS, expected_regs[1], 1'b0, "UNITS with clk at 6 ns");
    u_apb.back_to_back = 1'b1;
    expect_read(REG_STATUS, 32'h1, 1'b0, "STATUS back to back with clk at 6 ns");
    expect_read(REG_UNITS, expected_regs[1], 1'b0, "UNITS back to back with clk at 6 ns");
    expect_read(REG_CUS, expected_regs[2], 1'b0, "CUS back to back with clk at 6 ns");
    u_apb.back_to_back = 1'b0;
    u_apb.release_bus();
    period_ps = core_period_ps;
    clk_cycles(4);

    // CU header with no unit open, and the beats behind it
    u_coef.push({3'd2, 97'd0, 2'd0, 2'd0, {6{7'd50}}, 2'd0, 2'd0, 2'd0, 4'd0, 4'd0});
    u_coef.push({3'd3, 157'd0});
    u_coef.push({3'd3, 157'd0});
    while (u_coef.pending() > 0) begin
      @(posedge clk);
    end
    clk_cycles(30);
    expect_read(REG_ERROR, expected_regs[0] | (32'h1 << ERROR_CU), 1'b0,
                "ERROR after a CU header with no unit open");
    expect_read(REG_STATUS, 32'h1, 1'b0, "STATUS after a CU header with no unit open");
    expect_read(REG_CUS, expected_regs[2], 1'b0, "CUS after a CU header with no unit open");
    expect_write(REG_ERROR, 32'h1 << ERROR_CU, 1'b0, "ERROR clear of CU");
    expect_read(REG_ERROR, expected_regs[0], 1'b0, "ERROR after clearing CU");

    // An APB reset clears CTRL and keeps the core's registers. A CTRL read
    // is held across it and must end only after the release.
    @(posedge pclk);
    fork
      begin
        #(3.3);
        presetn = 1'b0;
        #(reset_ns);
        presetn = 1'b1;
      end
      begin
        u_apb.keep_in_reset = 1'b1;
        u_apb.access(1'b0, REG_CTRL, '0, value, error, aborted);
        u_apb.keep_in_reset = 1'b0;
      end
    join
    if (!aborted && (value !== '0 || error !== 1'b0)) begin
      fail($sformatf("CTRL read held across presetn gave %h pslverr %b", value, error));
    end
    expect_read(REG_CTRL, 32'h0, 1'b0, "CTRL after presetn");
    expect_read(REG_ERROR, expected_regs[0], 1'b0, "ERROR after presetn");
    expect_read(REG_UNITS, expected_regs[1], 1'b0, "UNITS after presetn");
    expect_read(REG_CUS, expected_regs[2], 1'b0, "CUS after presetn");
    expect_read(REG_STATUS, 32'h0, 1'b0, "STATUS after presetn");
  endtask

  // ==========================================================================
  // Run selection
  // ==========================================================================

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = "";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (seed < 1) begin
      seed = 1;
    end
    if (!$value$plusargs("max_cycles=%d", max_cycles)) begin
      max_cycles = 400000;
    end
    if (!$value$plusargs("stall_cycles=%d", stall_cycles)) begin
      stall_cycles = 2500;
    end
    if (!$value$plusargs("reset_ns=%f", reset_ns)) begin
      reset_ns = 40.0;
    end
    keep_going = $test$plusargs("keep_going");
    void'($urandom(seed));
    $display("[%0.3f ns] test %s, seed %0d, clk period %0d ps", $realtime, test_name, seed,
             period_ps);

    case (test_name)
      "workload":   test_throughput("workload", "isp_unit_cycles");
      "vertical":   test_vertical();
      "shapes":     test_shapes();
      "random":     test_random();
      "edges":      test_case("edges", "random");
      "modes":      test_modes();
      "malformed":  test_malformed();
      "lbstall":    test_lbstall();
      "reset_core": test_reset_core();
      "reset_apb":  test_reset_apb();
      "reset_both": test_reset_both();
      "apb":        test_apb();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase

    if (mismatches > 0) begin
      fail($sformatf("%0d sample or write-back beats differed", mismatches));
    end
    if (!failed) begin
      $display("[%0.3f ns] test %s done at cycle %0d", $realtime, test_name, cycle);
      $display("BENCH PASS");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #1;
    repeat (max_cycles) @(posedge clk);
    fail($sformatf("watchdog: test %s still running after %0d cycles (%s)", test_name,
                   max_cycles, case_state()));
  end

endmodule
