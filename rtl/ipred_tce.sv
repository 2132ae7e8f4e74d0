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
  logic       pack;
  logic       running;
  logic [2:0] mode_index;
  logic [4:0] block_index;
  logic [2:0] build_index;
  logic [3:0] drain;
  logic       issue;
  logic [2:0] issue_mode;
  logic [4:0] issue_block;
  logic [2:0] issue_build;
  logic       build;
  logic       last_cycle;
  logic [5:0] next_block;
  logic       wraps;

  assign pack        = (blocks >= 5'(JOBS));
  // The indexes return to zero after each SP, so the tc_start cycle needs
  // no select of its own
  assign issue_mode  = mode_index;
  assign issue_block = block_index;
  assign issue_build = build_index;
  assign build       = (tc_start || running) && (issue_build != 3'd6)
                    && ((issue_build < 3'd2) || (issue_mode >= issue_build - 3'd1));
  assign next_block  = {1'b0, issue_block} + 6'(JOBS);
  assign wraps       = !pack || (next_block >= {1'b0, blocks});
  assign last_cycle  = wraps && (issue_mode == 3'd5);

  // Every mode of the cycle's jobs has its line by the window stage, and
  // every block of them its template samples
  logic [2:0]      last_mode;
  logic [JOBS-1:0] slot_wait;

  assign last_mode = (pack && (next_block > {1'b0, blocks}) && (issue_mode != 3'd5)) ? issue_mode + 3'd1 : issue_mode;
  assign issue     = (tc_start || running) && ((last_mode < issue_build) || (build && (last_mode == issue_build)))
                  && (slot_wait == '0);

  always_ff @(posedge clk) begin
    if (rst) begin
      running     <= 1'b0;
      mode_index  <= 3'd0;
      block_index <= 5'd0;
      build_index <= 3'd0;
      drain       <= 4'd0;
    end else begin
      if (tc_start) begin
        running     <= 1'b1;
        mode_index  <= 3'd0;
        block_index <= 5'd0;
        build_index <= 3'd0;
      end
      if (build) begin
        build_index <= issue_build + 3'd1;
      end
      if (issue) begin
        if (last_cycle) begin
          running     <= 1'b0;
          mode_index  <= 3'd0;
          block_index <= 5'd0;
          build_index <= 3'd0;
        end else if (wraps) begin
          mode_index  <= issue_mode + 3'd1;
          block_index <= pack ? 5'(next_block - {1'b0, blocks}) : 5'd0;
        end else begin
          block_index <= next_block[4:0];
        end
      end

      // Costs are complete eight cycles after the last issue
      if (issue && last_cycle) begin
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

  // Entry 34 is the corner; entries below it are projected side samples
  for (genvar q = 0; q < 74; q++) begin : g_line
    if (q < 34) begin : g_ext
      assign line[q] = ext[33 - q];
    end else begin : g_main
      assign line[q] = main[q - 34];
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

    always_ff @(posedge line_clk) begin
      value_q <= line;
    end

    assign line_q[p] = value_q;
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
  logic [JOBS-1:0][2:0]   slot_mode;

  for (genvar j = 0; j < JOBS; j++) begin : g_slot
    logic [5:0] position;
    logic       second;
    logic [4:0] block_number;
    logic       above;
    logic [2:0] block;
    logic       valid;

    assign position     = {1'b0, issue_block} + 6'(j);
    assign second       = pack && (position >= {1'b0, blocks});
    assign block_number = second ? 5'(position - {1'b0, blocks}) : position[4:0];
    assign above        = (block_number < width4);
    assign block        = above ? block_number[2:0] : 3'(block_number - width4);
    assign valid        = issue && (second ? (issue_mode != 3'd5) : (position < {1'b0, blocks}))
                       && used[block_number[3:0]];
    assign slot_wait[j] = (second ? (issue_mode != 3'd5) : (position < {1'b0, blocks}))
                       && used[block_number[3:0]] && !ready[block_number[3:0]];
    assign slot_mode[j] = second ? issue_mode + 3'd1 : issue_mode;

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
      .above       (tc_above),
      .left        (tc_left),
      .sum_valid   (sum_valid[j]),
      .sum         (sum[j])
    );
  end

  // ==========================================================================
  // Costs
  // ==========================================================================

  // Mode of each slot's job from issue to its block sum
  logic [6:0][JOBS-1:0][2:0] mode_delay;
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

endmodule
