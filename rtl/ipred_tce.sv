// ============================================================================
// ipred_tce.sv
// Template cost engine: template prediction, SATD, ranking
// ============================================================================

module ipred_tce
  import ipred_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       scan_en,

  // SP from the reference array. Shape, modes and masks are held from the
  // cycle before tc_start to the last issue cycle and are taken at
  // tc_start for the ranking; lines and template are read until the last
  // job's difference stage, four cycles after its issue. A job waits for
  // its block's ready bit, which is registered and may rise after tc_start.
  // Entries flagged late may still change. A job that reads one is dropped
  // and issued again once tc_final is set.
  input  logic                       tc_start,
  input  logic [1:0]                 tc_log2w,
  input  logic [1:0]                 tc_log2h,
  input  logic [5:0][6:0]            tc_modes,
  input  logic [68:0][9:0]           tc_row,
  input  logic [68:0][9:0]           tc_col,
  input  logic [1:0][31:0][9:0]      tc_above,
  input  logic [1:0][31:0][9:0]      tc_left,
  input  logic [7:0]                 tc_above_used,
  input  logic [7:0]                 tc_left_used,
  input  logic [7:0]                 tc_above_ready,
  input  logic [7:0]                 tc_left_ready,
  input  logic [68:0]                tc_row_late,
  input  logic [68:0]                tc_col_late,
  input  logic                       tc_final,
  output logic                       tc_free,
  output logic                       tc_busy,

  // Ranking, then fusion weight
  output logic                       tc_rank_valid,
  output logic [6:0]                 tc_mode1,
  output logic [6:0]                 tc_mode2,
  output logic                       tc_done,
  output logic                       tc_fuse,
  output logic [6:0]                 tc_weight1
);

  // Each job is a 2x4 block of eight lanes
  localparam int JOBS = TCE_LANES / 8;

  // ==========================================================================
  // Scheduler
  // ==========================================================================

  // All jobs of one mode are issued before the next mode, so one reference
  // line serves every job in flight at the window stage
  logic [4:0]      width4;
  logic [4:0]      height4;
  logic [4:0]      blocks;
  logic [15:0]     used;
  logic [6:0]      length;
  logic [5:0][6:0] modes;
  logic            start_clk;

  clock_gate u_start_cg (
    .clk     (clk),
    .en      (tc_start || rst),
    .test_en (scan_en),
    .gclk    (start_clk)
  );

  always_ff @(posedge start_clk) begin
    if (rst) begin
      modes <= '0;
    end else begin
      modes <= tc_modes;
    end
  end

  // Issue copies, taken every cycle. The inputs are held from the cycle
  // before tc_start, so the issue logic starts from registers and not from
  // the loader's start decision.
  logic [1:0]      issue_log2w;
  logic [1:0]      issue_log2h;
  logic [5:0][6:0] issue_modes;
  logic [7:0][6:0] issue_table;
  logic [7:0]      issue_above_used;
  logic [7:0]      issue_left_used;

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_log2w      <= '0;
      issue_log2h      <= '0;
      issue_modes      <= '0;
      issue_above_used <= '0;
      issue_left_used  <= '0;
    end else begin
      issue_log2w      <= tc_log2w;
      issue_log2h      <= tc_log2h;
      issue_modes      <= tc_modes;
      issue_above_used <= tc_above_used;
      issue_left_used  <= tc_left_used;
    end
  end

  // Eight entries, so that a 3-bit mode index stays in range
  assign issue_table = {14'd0, issue_modes};

  assign width4  = 5'd1 << issue_log2w;
  assign height4 = 5'd1 << issue_log2h;
  assign blocks  = width4 + height4;
  assign length  = {blocks, 2'b00} + 7'd4;

  logic [15:0]     ready;

  always_comb begin
    used  = '0;
    ready = '0;
    for (int k = 0; k < 16; k++) begin
      if (5'(k) < width4) begin
        used[k]  = issue_above_used[k[2:0]];
        ready[k] = tc_above_ready[k[2:0]];
      end else if (5'(k) < blocks) begin
        used[k]  = issue_left_used[3'(5'(k) - width4)];
        ready[k] = tc_left_ready[3'(5'(k) - width4)];
      end
    end
  end

  // Jobs go in mode order, JOBS a cycle. With at least JOBS blocks a cycle
  // may hold the end of one mode and the start of the next, and each mode
  // has its own line register by parity; with fewer blocks each mode takes
  // a cycle of its own. A mode's line is built in the first cycle in which
  // the mode two before it is no longer being issued, which never holds up
  // an issue with at least JOBS blocks.
  //
  // The first pass issues every job. A job whose block is not ready while
  // entries are still late, or whose window holds a late entry, is dropped
  // and marked. Once the window stage is clear, a second pass issues the
  // marked jobs between the first and the last marked block, with every
  // line built again after tc_final.
  logic        pack;
  logic        running;
  logic        replay;
  logic        verdict;
  logic [2:0]  mode_index;
  logic [4:0]  block_index;
  logic [2:0]  build_index;
  logic [3:0]  drain;
  logic        issue;
  logic        active;
  logic [2:0]  issue_mode;
  logic [4:0]  issue_block;
  logic [2:0]  issue_build;
  logic        build;
  logic        last_cycle;
  logic [5:0]  next_block;
  logic        wraps;
  logic [4:0]  span;
  logic [4:0]  first;
  logic [4:0]  stop;
  logic [5:0][15:0] marked;
  logic [15:0] marked_any;
  logic        late_seen;
  logic        front_busy;
  logic        finish;
  logic [JOBS-1:0] drop_q;
  logic [JOBS-1:0] late_q;

  // The pass's blocks run from first to stop - 1, registered so that the
  // issue logic starts from flops. The indexes return to zero after each
  // SP, so the tc_start cycle needs no select of its own.
  assign pack        = (span >= 5'(JOBS));
  assign issue_mode  = mode_index;
  assign issue_block = block_index;
  assign issue_build = build_index;
  assign active      = (tc_start || running) && !verdict && (!replay || tc_final);
  assign build       = active && (issue_build != 3'd6)
                    && ((issue_build < 3'd2) || (issue_mode >= issue_build - 3'd1));
  assign next_block  = {1'b0, issue_block} + 6'(JOBS);
  assign wraps       = !pack || (next_block >= {1'b0, stop});
  assign last_cycle  = wraps && (issue_mode == 3'd5);
  assign finish      = replay || (tc_final && !late_seen && (marked_any == '0) && (drop_q == '0) && (late_q == '0));

  // Every mode of the cycle's jobs has its line by the window stage, and
  // every block of them its template samples
  logic [2:0]      last_mode;
  logic [JOBS-1:0] slot_wait;
  logic [JOBS-1:0] slot_drop;
  logic [JOBS-1:0][2:0] slot_mode;
  logic [JOBS-1:0][3:0] slot_block;

  assign last_mode = (pack && (next_block > {1'b0, stop}) && (issue_mode != 3'd5)) ? issue_mode + 3'd1 : issue_mode;
  assign issue     = active && ((last_mode < issue_build) || (build && (last_mode == issue_build)))
                  && (slot_wait == '0);

  always_comb begin
    marked_any = '0;
    for (int m = 0; m < 6; m++) begin
      marked_any = marked_any | marked[m];
    end
  end

  // Lowest and highest marked blocks
  logic [3:0] first_marked;
  logic [3:0] last_marked;

  always_comb begin
    first_marked = 4'd0;
    last_marked  = 4'd0;
    for (int k = 15; k >= 0; k--) begin
      if (marked_any[k]) begin
        first_marked = 4'(k);
      end
    end
    for (int k = 0; k < 16; k++) begin
      if (marked_any[k]) begin
        last_marked = 4'(k);
      end
    end
  end

  // Marks are written a cycle after the drop
  logic [JOBS-1:0]      late_drop;
  logic [JOBS-1:0][3:0] late_block;
  logic [6:0][JOBS-1:0][2:0] mode_delay;
  logic [JOBS-1:0][2:0] drop_mode_q;
  logic [JOBS-1:0][3:0] drop_block_q;
  logic [JOBS-1:0][2:0] late_mode_q;
  logic [JOBS-1:0][3:0] late_block_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      drop_q <= '0;
      late_q <= '0;
    end else begin
      drop_q <= slot_drop & {JOBS{issue}};
      late_q <= late_drop;
    end
  end

  always_ff @(posedge clk) begin
    drop_mode_q  <= slot_mode;
    drop_block_q <= slot_block;
    late_mode_q  <= mode_delay[2];
    late_block_q <= late_block;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      running     <= 1'b0;
      replay      <= 1'b0;
      verdict     <= 1'b0;
      mode_index  <= 3'd0;
      block_index <= 5'd0;
      build_index <= 3'd0;
      drain       <= 4'd0;
      span        <= 5'd0;
      first       <= 5'd0;
      stop        <= 5'd0;
      marked      <= '0;
    end else begin
      if (!running) begin
        span  <= (5'd1 << tc_log2w) + (5'd1 << tc_log2h);
        first <= 5'd0;
        stop  <= (5'd1 << tc_log2w) + (5'd1 << tc_log2h);
      end
      if (tc_start) begin
        running     <= 1'b1;
        replay      <= 1'b0;
        mode_index  <= 3'd0;
        block_index <= 5'd0;
        build_index <= 3'd0;
        marked      <= '0;
      end
      if (build) begin
        build_index <= issue_build + 3'd1;
      end
      if (issue) begin
        if (last_cycle) begin
          mode_index  <= 3'd0;
          block_index <= 5'd0;
          build_index <= 3'd0;
          if (finish) begin
            running <= 1'b0;
            replay  <= 1'b0;
          end else begin
            verdict <= 1'b1;
          end
        end else if (wraps) begin
          mode_index  <= issue_mode + 3'd1;
          block_index <= pack ? 5'(next_block - {1'b0, span}) : first;
        end else begin
          block_index <= next_block[4:0];
        end
      end

      // Second pass once every dropped job of the first is marked
      if (verdict && !front_busy) begin
        verdict <= 1'b0;
        if (marked_any != '0) begin
          replay      <= 1'b1;
          block_index <= {1'b0, first_marked};
          first       <= {1'b0, first_marked};
          stop        <= {1'b0, last_marked} + 5'd1;
          span        <= {1'b0, last_marked} - {1'b0, first_marked} + 5'd1;
        end else begin
          running <= 1'b0;
        end
      end

      for (int j = 0; j < JOBS; j++) begin
        if (drop_q[j]) begin
          marked[drop_mode_q[j]][drop_block_q[j]] <= 1'b1;
        end
        if (late_q[j]) begin
          marked[late_mode_q[j]][late_block_q[j]] <= 1'b1;
        end
      end

      // Costs are complete eight cycles after the last issue
      if ((issue && last_cycle && finish) || (verdict && !front_busy && (marked_any == '0))) begin
        drain <= 4'd8;
      end else if (drain != 4'd0) begin
        drain <= drain - 4'd1;
      end
    end
  end

  // The loader may start the next SP once the costs have gone to the
  // ranking, and may change the array once no job is left before its
  // position stage
  logic [JOBS-1:0] job_busy;

  assign tc_free = !running && (drain == 4'd0);
  assign tc_busy = running || (job_busy != '0);

  // ==========================================================================
  // Reference lines, one register per mode parity
  // ==========================================================================

  logic signed [6:0]  build_angle;
  logic               build_vertical;
  logic [5:0]         build_magnitude;
  logic [7:0][6:0]    build_modes;
  logic               load_vertical;
  logic [5:0]         magnitude;
  logic [39:0][9:0]   main;
  logic [68:0][9:0]   side;
  logic [33:0][9:0]   ext;
  logic [73:0][9:0]   line;
  logic [1:0][73:0][9:0] line_q;
  logic [39:0]        main_late;
  logic [68:0][9:0]   side_late;
  logic [33:0][9:0]   ext_late;
  logic [73:0]        line_late;
  logic [1:0][73:0]   line_late_q;

  // A line is loaded two cycles after the build decision, as its jobs
  // reach the position registers, so it is in place for their window stage
  logic       build_q;
  logic [2:0] build_mode_q;
  logic       load;
  logic       load_parity;

  always_ff @(posedge clk) begin
    if (rst) begin
      build_q      <= 1'b0;
      build_mode_q <= 3'd0;
      load         <= 1'b0;
      load_parity  <= 1'b0;
    end else begin
      build_q      <= build;
      build_mode_q <= issue_build;
      load         <= build_q;
      load_parity  <= build_mode_q[0];
    end
  end

  // The angle of a line is looked up in the cycle before its load
  assign build_modes = {14'd0, modes};

  apred_angle u_build_angle (
    .mode     (build_modes[build_mode_q]),
    .angle    (build_angle),
    .vertical (build_vertical)
  );

  assign build_magnitude = build_angle[6] ? 6'(-build_angle) : 6'(build_angle);

  always_ff @(posedge clk) begin
    magnitude     <= build_magnitude;
    load_vertical <= build_vertical;
  end

  assign main = load_vertical ? tc_row[39:0] : tc_col[39:0];
  assign side = load_vertical ? tc_col : tc_row;

  apred_project #(
    .REACH (34),
    .SIDE  (69)
  ) u_project (
    .side      (side),
    .length    (length),
    .magnitude (magnitude),
    .ext       (ext)
  );

  // Late flags take the same projection as the samples
  assign main_late = load_vertical ? tc_row_late[39:0] : tc_col_late[39:0];

  for (genvar i = 0; i < 69; i++) begin : g_side_late
    assign side_late[i] = {9'd0, load_vertical ? tc_col_late[i] : tc_row_late[i]};
  end

  apred_project #(
    .REACH (34),
    .SIDE  (69)
  ) u_project_late (
    .side      (side_late),
    .length    (length),
    .magnitude (magnitude),
    .ext       (ext_late)
  );

  // Entry 34 is the corner; entries below it are projected side samples
  for (genvar q = 0; q < 74; q++) begin : g_line
    if (q < 34) begin : g_ext
      assign line[q]      = ext[33 - q];
      assign line_late[q] = ext_late[33 - q][0];
    end else begin : g_main
      assign line[q]      = main[q - 34];
      assign line_late[q] = main_late[q - 34];
    end
  end

  // Each late flag is spread over the seven entries below it, the width of
  // a job's window, so that a job looks up its start alone
  logic [73:0] window_late;

  always_comb begin
    for (int q = 0; q < 74; q++) begin
      window_late[q] = 1'b0;
      for (int e = q; (e < q + 7) && (e < 74); e++) begin
        window_late[q] = window_late[q] | line_late[e];
      end
    end
  end

  // Late entries in any line of this SP
  always_ff @(posedge clk) begin
    if (rst || tc_start) begin
      late_seen <= 1'b0;
    end else if (load && (line_late != '0)) begin
      late_seen <= 1'b1;
    end
  end

  for (genvar p = 0; p < 2; p++) begin : g_line_reg
    logic             line_clk;
    logic [73:0][9:0] value_q;

    clock_gate u_line_cg (
      .clk     (clk),
      .en      (load && (load_parity == p[0])),
      .test_en (scan_en),
      .gclk    (line_clk)
    );

    logic [73:0]      flags_q;

    always_ff @(posedge line_clk) begin
      value_q <= line;
      flags_q <= window_late;
    end

    assign line_q[p]      = value_q;
    assign line_late_q[p] = flags_q;
  end

  // ==========================================================================
  // Job slots
  // ==========================================================================

  logic signed [6:0]      angle_first;
  logic                   vertical_first;
  logic signed [6:0]      angle_next;
  logic                   vertical_next;

  apred_angle u_angle_first (
    .mode     (issue_table[issue_mode]),
    .angle    (angle_first),
    .vertical (vertical_first)
  );

  apred_angle u_angle_next (
    .mode     (issue_table[(issue_mode == 3'd5) ? 3'd5 : issue_mode + 3'd1]),
    .angle    (angle_next),
    .vertical (vertical_next)
  );

  logic [JOBS-1:0]        sum_valid;
  logic [JOBS-1:0][15:0]  sum;
  logic [JOBS-1:0]        slot_front;
  logic [15:0]            used_now;
  logic [15:0]            used_next;

  // Blocks of this mode and the next to issue in this pass. Eight entries,
  // so that a 3-bit mode index stays in range.
  logic [7:0][15:0]       marked_table;

  assign marked_table = {32'd0, marked};

  assign used_now  = used & (replay ? marked_table[issue_mode] : 16'hFFFF);
  assign used_next = used & (replay ? marked_table[(issue_mode == 3'd5) ? 3'd5 : issue_mode + 3'd1] : 16'hFFFF);

  for (genvar j = 0; j < JOBS; j++) begin : g_slot
    logic [5:0] position;
    logic       second;
    logic [4:0] block_number;
    logic       above;
    logic [2:0] block;
    logic       valid;

    logic       in_range;
    logic       eligible;

    assign position     = {1'b0, issue_block} + 6'(j);
    assign second       = pack && (position >= {1'b0, stop});
    assign block_number = second ? 5'(position - {1'b0, span}) : position[4:0];
    assign above        = (block_number < width4);
    assign block        = above ? block_number[2:0] : 3'(block_number - width4);
    assign slot_mode[j] = second ? issue_mode + 3'd1 : issue_mode;
    assign slot_block[j] = block_number[3:0];
    assign in_range     = second ? (issue_mode != 3'd5) : (position < {1'b0, stop});
    assign eligible     = in_range && (second ? used_next[block_number[3:0]] : used_now[block_number[3:0]]);
    assign slot_wait[j] = eligible && !ready[block_number[3:0]] && (replay || tc_final);
    assign slot_drop[j] = eligible && !ready[block_number[3:0]] && !replay && !tc_final;
    assign valid        = issue && eligible && ready[block_number[3:0]];

    // Jobs are registered before their window starts are worked out
    logic              job_valid;
    logic [2:0]        job_block;
    logic              job_above;
    logic              job_line;
    logic signed [6:0] job_angle;
    logic              job_vertical;

    always_ff @(posedge clk) begin
      if (rst) begin
        job_valid <= 1'b0;
      end else begin
        job_valid <= valid;
      end
    end

    assign job_busy[j] = job_valid;

    always_ff @(posedge clk) begin
      job_block    <= block;
      job_above    <= above;
      job_line     <= slot_mode[j][0];
      job_angle    <= second ? angle_next : angle_first;
      job_vertical <= second ? vertical_next : vertical_first;
    end

    logic       late_above;
    logic [2:0] late_index;

    assign late_block[j] = late_above ? {1'b0, late_index} : 4'(width4 + 5'(late_index));

    tce_slot u_slot (
      .clk         (clk),
      .rst         (rst),
      .scan_en     (scan_en),
      .job_valid   (job_valid),
      .job_block   (job_block),
      .job_above   (job_above),
      .job_line    (job_line),
      .angle       (job_angle),
      .vertical    (job_vertical),
      .line        (line_q),
      .line_late   (line_late_q),
      .above       (tc_above),
      .left        (tc_left),
      .front_busy  (slot_front[j]),
      .late        (late_drop[j]),
      .late_above  (late_above),
      .late_index  (late_index),
      .sum_valid   (sum_valid[j]),
      .sum         (sum[j])
    );
  end

  assign front_busy = (job_busy != '0) || (slot_front != '0) || (drop_q != '0) || (late_q != '0);

  // ==========================================================================
  // Costs
  // ==========================================================================

  // Mode of each slot's job from issue to its block sum
  logic [5:0][19:0]          cost;

  always_ff @(posedge clk) begin
    mode_delay <= {mode_delay[5:0], slot_mode};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cost <= '0;
    end else if (tc_start) begin
      cost <= '0;
    end else begin
      for (int m = 0; m < 6; m++) begin
        logic [19:0] total;
        total = cost[m];
        for (int j = 0; j < JOBS; j++) begin
          if (sum_valid[j] && (mode_delay[6][j] == 3'(m))) begin
            total = total + 20'(sum[j]);
          end
        end
        cost[m] <= total;
      end
    end
  end

  tce_rank u_rank (
    .clk        (clk),
    .rst        (rst),
    .start      (drain == 4'd1),
    .cost       (cost),
    .modes      (modes),
    .rank_valid (tc_rank_valid),
    .mode1      (tc_mode1),
    .mode2      (tc_mode2),
    .done       (tc_done),
    .fuse       (tc_fuse),
    .weight1    (tc_weight1)
  );

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // Shape, modes and masks are held from the cycle before tc_start to the
  // last issue
  assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !(tc_start || running) || ((tc_log2w == issue_log2w) && (tc_log2h == issue_log2h)
                               && (tc_modes == issue_modes) && (tc_above_used == issue_above_used)
                               && (tc_left_used == issue_left_used)));

  // No job of the second pass reads a late entry
  logic [2:0] replay_issue;

  always_ff @(posedge clk) begin
    if (rst) begin
      replay_issue <= '0;
    end else begin
      replay_issue <= {replay_issue[1:0], issue && replay};
    end
  end

  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(replay_issue[2] && (late_drop != '0)));

  // An entry that is not flagged late holds its value while the engine
  // runs, up to the end of the line
  logic [68:0][9:0] row_before;
  logic [68:0][9:0] col_before;
  logic [68:0]      row_late_before;
  logic [68:0]      col_late_before;

  always_ff @(posedge clk) begin
    row_before      <= tc_row;
    col_before      <= tc_col;
    row_late_before <= tc_row_late;
    col_late_before <= tc_col_late;
  end

  for (genvar i = 0; i < 69; i++) begin : g_hold
    assert property (@(posedge clk) disable iff (rst !== 1'b0)
      !(running && (7'(i) < length + 7'd1) && !row_late_before[i] && (tc_row[i] != row_before[i])));
    assert property (@(posedge clk) disable iff (rst !== 1'b0)
      !(running && (7'(i) < length + 7'd1) && !col_late_before[i] && (tc_col[i] != col_before[i])));
  end

endmodule
