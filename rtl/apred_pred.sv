// ============================================================================
// apred_pred.sv
// SP prediction: window select, filter lanes and fusion
// ============================================================================

module apred_pred
  import ipred_pkg::*;
#(
  parameter int SEGS = 2
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       scan_en,

  // Substituted distance-1 line, copied when the loader moves on
  input  logic                       copy,
  input  logic                       copy_waited,
  input  sp_desc_t                   copy_desc,
  input  logic [1:0]                 copy_tag,
  input  logic [68:0][9:0]           ref_row,
  input  logic [68:0][9:0]           ref_col,
  output logic                       copy_free,

  // Ranked modes
  input  logic                       rank_valid,
  input  logic [6:0]                 mode1,
  input  logic [6:0]                 mode2,
  output logic                       rank_free,

  // Fusion weight
  input  logic                       weight_valid,
  input  logic                       fuse,
  input  logic [6:0]                 weight1,

  // Residual and left-column queue room
  input  logic [5:0]                 rs_segs,
  output logic [1:0]                 pr_claim,
  input  logic [3:0]                 left_queue_used,

  // Predicted groups
  output logic                       pr_valid,
  output logic                       pr_first,
  output logic                       pr_last,
  output sp_desc_t                   pr_desc,
  output logic [SEGS-1:0]            pr_seg_valid,
  output logic [SEGS-1:0][3:0]       pr_seg_x4,
  output logic [SEGS-1:0][5:0]       pr_seg_y,
  output logic [LANES-1:0][9:0]      pr_sample,
  output logic [1:0]                 pr_tag,

  // Groups in flight, for the loader
  output logic [2:0]                 stage_valid,
  output logic [2:0][1:0]            stage_tag,
  output logic [SEGS-1:0]            window_seg_valid,
  output logic [SEGS-1:0][3:0]       window_x4,
  output logic [SEGS-1:0][5:0]       window_y,
  output logic                       issued_any,
  output logic [1:0]                 issued_tag,
  output logic [3:0]                 issued_x4,
  output logic [5:0]                 issued_y,
  output logic                       first_waited
);

  localparam int LEFT_DEPTH = 8;

  // ==========================================================================
  // Copied line and ranked modes
  // ==========================================================================

  logic             copy_held;
  logic             held_waited;
  logic             rank_held;
  sp_desc_t         held_desc;
  logic [1:0]       held_tag;
  logic [68:0][9:0] held_row;
  logic [68:0][9:0] held_col;
  logic [6:0]       held_mode1;
  logic [6:0]       held_mode2;
  logic             held_clk;
  logic             start_build;
  logic             build_parity;

  assign copy_free = !copy_held;
  assign rank_free = !rank_held;

  clock_gate u_held_cg (
    .clk     (clk),
    .en      (copy || rst),
    .test_en (scan_en),
    .gclk    (held_clk)
  );

  always_ff @(posedge held_clk) begin
    if (rst) begin
      held_desc <= '0;
      held_tag  <= '0;
    end else begin
      held_desc <= copy_desc;
      held_tag  <= copy_tag;
      held_row  <= ref_row;
      held_col  <= ref_col;
    end
  end

  // Parity of the SP being issued, counted from reset like the weights
  always_ff @(posedge clk) begin
    if (rst) begin
      build_parity <= 1'b1;
    end else if (start_build) begin
      build_parity <= !build_parity;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      held_waited <= 1'b0;
      copy_held  <= 1'b0;
      rank_held  <= 1'b0;
      held_mode1 <= '0;
      held_mode2 <= '0;
    end else begin
      if (copy) begin
        copy_held   <= 1'b1;
        held_waited <= copy_waited;
      end else if (start_build) begin
        copy_held <= 1'b0;
      end
      if (start_build) begin
        rank_held <= 1'b0;
      end else if (rank_valid) begin
        rank_held <= 1'b1;
      end
      if (rank_valid) begin
        held_mode1 <= mode1;
        held_mode2 <= mode2;
      end
    end
  end

  // ==========================================================================
  // SP state
  // ==========================================================================

  logic        active;
  logic [1:0]  build_step;
  sp_desc_t    desc;
  logic [1:0]  tag;
  logic [6:0]  length;
  logic [8:0]  segment;
  logic [8:0]  segments;

  logic signed [6:0] angle1;
  logic signed [6:0] angle2;
  logic              vertical1;
  logic              vertical2;
  logic [6:0]        mode1_q;
  logic [6:0]        mode2_q;

  apred_angle u_angle1 (
    .mode     (mode1_q),
    .angle    (angle1),
    .vertical (vertical1)
  );

  apred_angle u_angle2 (
    .mode     (mode2_q),
    .angle    (angle2),
    .vertical (vertical2)
  );

  // ==========================================================================
  // Reference lines of the two modes
  // ==========================================================================

  // Lines are rebuilt only after the last group of the previous SP has
  // left the issue stage
  assign start_build = !active && copy_held && (rank_held || rank_valid) && (build_step == 2'd0);

  // Entry q of a mode's line is ref[q - 32] for a negative angle and ref[q]
  // otherwise; only negative angles read below the corner
  logic              build_second;
  logic [6:0]        build_mode;
  logic signed [6:0] build_angle;
  logic              build_vertical;
  logic [5:0]        build_magnitude;
  logic [66:0][9:0]  main;
  logic [68:0][9:0]  side;
  logic [31:0][9:0]  ext;
  logic [66:0][9:0]  line;
  logic [6:0]        build_length;

  logic [6:0] start_mode1;
  logic [6:0] start_mode2;

  assign start_mode1  = rank_held ? held_mode1 : mode1;
  assign start_mode2  = rank_held ? held_mode2 : mode2;
  assign build_second = (build_step == 2'd1);
  assign build_mode   = build_second ? mode2_q : start_mode1;
  assign build_length = {({1'b0, 4'd1 << held_desc.log2w} + {1'b0, 4'd1 << held_desc.log2h}), 2'b00} + 7'd4;

  apred_angle u_build_angle (
    .mode     (build_mode),
    .angle    (build_angle),
    .vertical (build_vertical)
  );

  assign build_magnitude = build_angle[6] ? 6'(-build_angle) : 6'(build_angle);

  assign main = build_vertical ? held_row[66:0] : held_col[66:0];
  assign side = build_vertical ? held_col : held_row;

  apred_project #(
    .REACH (32),
    .SIDE  (69)
  ) u_project (
    .side      (side),
    .length    (build_second ? length : build_length),
    .magnitude (build_magnitude),
    .ext       (ext)
  );

  for (genvar q = 0; q < 67; q++) begin : g_line
    if (q < 32) begin : g_low
      assign line[q] = build_angle[6] ? ext[31 - q] : main[q];
    end else begin : g_high
      assign line[q] = build_angle[6] ? main[q - 32] : main[q];
    end
  end

  logic [66:0][9:0] line1_q;
  logic [66:0][9:0] line2_q;
  logic             line1_clk;
  logic             line2_clk;
  logic             build_first;

  assign build_first = start_build;

  clock_gate u_line1_cg (
    .clk     (clk),
    .en      (build_first),
    .test_en (scan_en),
    .gclk    (line1_clk)
  );

  clock_gate u_line2_cg (
    .clk     (clk),
    .en      (build_second),
    .test_en (scan_en),
    .gclk    (line2_clk)
  );

  always_ff @(posedge line1_clk) begin
    line1_q <= line;
  end

  always_ff @(posedge line2_clk) begin
    line2_q <= line;
  end

  // ==========================================================================
  // Group issue
  // ==========================================================================

  // Segments of four samples go in raster order of the SP, SEGS a cycle.
  // Two-segment rows are not packed three to a cycle, because the third
  // segment would fall into the bank of the first.
  logic [2:0]            log2w4;
  logic [3:0]            width4;
  logic [1:0]            per_group;
  logic [8:0]            left_over;
  logic [1:0]            count;
  logic [8:0]            last_segment;
  logic [8:0]            row_end;
  logic [8:0]            needed;
  logic [1:0]            right_count;
  logic [5:0]            right_in_flight;
  logic                  room;
  logic                  issue;

  assign log2w4    = {1'b0, desc.log2w};
  assign width4    = 4'd1 << desc.log2w;
  assign per_group = ((SEGS == 3) && (desc.log2w == 2'd1)) ? 2'd2 : 2'(SEGS);
  assign left_over = segments - segment;
  assign count     = (left_over < 9'(per_group)) ? left_over[1:0] : per_group;

  // Residuals: all of an SP of up to 16 segments before its first group,
  // then always up to the end of the row of the group's last segment
  assign last_segment = segment + 9'(count) - 9'd1;
  assign row_end      = ((last_segment >> log2w4) + 9'd1) << log2w4;
  assign needed       = (segment == 9'd0) ? ((segments < 9'd16) ? segments : 9'd16) : (row_end - segment);

  logic [SEGS-1:0]       next_seg_valid;
  logic [SEGS-1:0][3:0]  next_x4;
  logic [SEGS-1:0][5:0]  next_y;
  logic [SEGS-1:0][4:0]  next_u;
  logic [SEGS-1:0][4:0]  next_v;

  always_comb begin
    right_count = '0;
    for (int s = 0; s < SEGS; s++) begin
      logic [8:0] k;
      logic [2:0] column;
      k                 = segment + 9'(s);
      column            = k[2:0] & 3'(width4 - 4'd1);
      next_seg_valid[s] = (2'(s) < count);
      next_x4[s]        = desc.x4 + {1'b0, column};
      next_y[s]         = {desc.y4, 2'b00} + 6'(k >> log2w4);
      next_u[s]         = {column, 2'b00};
      next_v[s]         = 5'(k >> log2w4);
      if (next_seg_valid[s] && (next_x4[s] == 4'd15)) begin
        right_count = right_count + 2'd1;
      end
    end
  end

  // The first group goes while the second line is built; its weight is
  // needed only two cycles later, at fusion
  assign room  = (6'(left_queue_used) + right_in_flight + 6'(right_count)) <= 6'(LEFT_DEPTH);
  assign issue = active && ({3'b000, rs_segs} >= needed) && room;

  assign pr_claim = issue ? count : 2'd0;

  // Window starts, tap offsets and phases of each segment and mode
  logic [SEGS-1:0][1:0][6:0]       next_start;
  logic [SEGS-1:0][1:0][3:0][1:0]  next_offset;
  logic [SEGS-1:0][1:0][3:0][4:0]  next_phase;

  for (genvar s = 0; s < SEGS; s++) begin : g_issue
    for (genvar m = 0; m < 2; m++) begin : g_mode
      logic signed [6:0]        angle;
      logic                     vertical;
      logic [3:0][5:0]          factor;
      logic [3:0][11:0]         position;
      logic [3:0][7:0]          index;
      logic signed [7:0]        low;
      logic signed [7:0]        base;

      assign angle    = (m == 0) ? angle1 : angle2;
      assign vertical = (m == 0) ? vertical1 : vertical2;

      // Modes from 34 use the row index for all four lanes; lower modes
      // use each lane's column
      for (genvar i = 0; i < 4; i++) begin : g_lane
        assign factor[i]   = vertical ? ({1'b0, next_v[s]} + 6'd1) : ({1'b0, next_u[s]} + 6'(i + 1));
        assign position[i] = 12'($signed({6'b0, factor[i]}) * $signed({{5{angle[6]}}, angle}));
        assign index[i]    = {position[i][11], position[i][11:5]};
      end

      assign low  = (!vertical && angle[6]) ? $signed(index[3]) : $signed(index[0]);
      assign base = vertical ? low + $signed({3'b0, next_u[s]}) : low + $signed({3'b0, next_v[s]});

      assign next_start[s][m] = 7'(base + (angle[6] ? 8'sd32 : 8'sd0));

      for (genvar i = 0; i < 4; i++) begin : g_tap
        logic [1:0] spread;

        assign spread               = 2'($signed(index[i]) - low);
        assign next_offset[s][m][i] = vertical ? 2'(i) : spread;
        assign next_phase[s][m][i]  = vertical ? position[0][4:0] : position[i][4:0];
      end
    end
  end

  // ==========================================================================
  // SP sequence
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      active          <= 1'b0;
      build_step      <= 2'd0;
      desc            <= '0;
      tag             <= '0;
      length          <= '0;
      mode1_q         <= '0;
      mode2_q         <= '0;
      segment         <= '0;
      segments        <= '0;
    end else begin

      if (start_build) begin
        active     <= 1'b1;
        build_step <= 2'd1;
        desc       <= held_desc;
        tag        <= held_tag;
        length     <= build_length;
        mode1_q    <= start_mode1;
        mode2_q    <= start_mode2;
        segments   <= 9'({(4'd1 << held_desc.log2w), 2'b00}) << held_desc.log2h;
        segment    <= '0;
      end else if (build_step == 2'd1) begin
        build_step <= 2'd0;
      end

      if (issue) begin
        segment <= segment + 9'(count);
        if (segment + 9'(count) == segments) begin
          active <= 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // Issue registers
  // ==========================================================================

  logic                             i_valid;
  logic                             i_first;
  logic                             i_last;
  logic [1:0]                       i_tag;
  logic                             i_parity;
  logic [SEGS-1:0]                  i_seg_valid;
  logic [SEGS-1:0][3:0]             i_x4;
  logic [SEGS-1:0][5:0]             i_y;
  logic [SEGS-1:0][1:0][6:0]        i_start;
  logic [SEGS-1:0][1:0][3:0][1:0]   i_offset;
  logic [SEGS-1:0][1:0][3:0][4:0]   i_phase;
  logic [1:0]                       i_right;
  logic                             i_clk;

  clock_gate u_i_cg (
    .clk     (clk),
    .en      (issue),
    .test_en (scan_en),
    .gclk    (i_clk)
  );

  always_ff @(posedge i_clk) begin
    i_first   <= (segment == 9'd0);
    i_last    <= (segment + 9'(count) == segments);
    i_tag     <= tag;
    i_parity  <= build_parity;
    i_x4      <= next_x4;
    i_y       <= next_y;
    i_start   <= next_start;
    i_offset  <= next_offset;
    i_phase   <= next_phase;
  end

  // ==========================================================================
  // Window select
  // ==========================================================================

  logic [SEGS-1:0][1:0][6:0][9:0] window;

  for (genvar s = 0; s < SEGS; s++) begin : g_window
    for (genvar m = 0; m < 2; m++) begin : g_mode
      apred_window #(
        .ENTRIES    (67),
        .WIDTH      (7),
        .INDEX_BITS (7)
      ) u_window (
        .line   ((m == 0) ? line1_q : line2_q),
        .start  (i_start[s][m]),
        .window (window[s][m])
      );
    end
  end

  // Taps are picked from the window before the register, so that the
  // filter stage starts from registered taps
  logic [LANES-1:0][1:0][3:0][9:0] tap;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_tap_lane
    for (genvar m = 0; m < 2; m++) begin : g_tap_mode
      for (genvar t = 0; t < 4; t++) begin : g_tap
        assign tap[lane][m][t] = window[lane / 4][m][i_offset[lane / 4][m][lane % 4] + 3'(t)];
      end
    end
  end

  logic                             w_valid;
  logic                             w_first;
  logic                             w_last;
  logic [1:0]                       w_tag;
  logic                             w_parity;
  logic [SEGS-1:0]                  w_seg_valid;
  logic [SEGS-1:0][3:0]             w_x4;
  logic [SEGS-1:0][5:0]             w_y;
  logic [LANES-1:0][1:0][3:0][9:0] w_tap;
  logic [LANES-1:0][1:0][12:0]     w_weight;
  logic [LANES-1:0][1:0][12:0]     weight;
  logic [1:0]                       w_right;
  logic                             w_clk;

  clock_gate u_w_cg (
    .clk     (clk),
    .en      (i_valid),
    .test_en (scan_en),
    .gclk    (w_clk)
  );

  always_ff @(posedge w_clk) begin
    w_first   <= i_first;
    w_last    <= i_last;
    w_tag     <= i_tag;
    w_parity  <= i_parity;
    w_x4      <= i_x4;
    w_y       <= i_y;
    w_tap     <= tap;
    w_weight  <= weight;
  end

  // ==========================================================================
  // Filter lanes
  // ==========================================================================

  logic [1:0][LANES-1:0][9:0] filtered;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    for (genvar m = 0; m < 2; m++) begin : g_mode
      apred_filter u_filter (
        .next_phase  (i_phase[lane / 4][m][lane % 4]),
        .next_weight (weight[lane][m]),
        .tap         (w_tap[lane][m]),
        .weight      (w_weight[lane][m]),
        .pred        (filtered[m][lane])
      );
    end
  end

  logic                       f_valid;
  logic                       f_first;
  logic                       f_last;
  logic [1:0]                 f_tag;
  logic                       f_parity;
  logic [SEGS-1:0]            f_seg_valid;
  logic [SEGS-1:0][3:0]       f_x4;
  logic [SEGS-1:0][5:0]       f_y;
  logic [LANES-1:0][9:0]      slice_p1_q;
  logic [LANES-1:0][9:0]      slice_p2_q;
  logic [1:0]                 f_right;
  logic                       f_clk;

  clock_gate u_f_cg (
    .clk     (clk),
    .en      (w_valid),
    .test_en (scan_en),
    .gclk    (f_clk)
  );

  always_ff @(posedge f_clk) begin
    f_first    <= w_first;
    f_last     <= w_last;
    f_tag      <= w_tag;
    f_parity   <= w_parity;
    f_x4       <= w_x4;
    f_y        <= w_y;
    slice_p1_q <= filtered[0];
    slice_p2_q <= filtered[1];
  end

  // ==========================================================================
  // Fusion
  // ==========================================================================

  // Weights by SP parity: the k-th weight after reset belongs to the k-th
  // SP built. Each waits in its register until that SP's last group has
  // passed fusion.
  logic [1:0]       weight_fuse;
  logic [1:0][6:0]  weight_value;
  logic [1:0][6:0]  weight_other;
  logic [1:0]       weight_ok;
  logic             weight_parity;
  logic             f_fuse;
  logic [6:0]       f_weight1;
  logic [6:0]       f_weight2;

  always_ff @(posedge clk) begin
    if (rst) begin
      weight_parity <= 1'b0;
      weight_ok     <= '0;
      weight_fuse   <= '0;
      weight_value  <= '0;
      weight_other  <= '0;
    end else begin
      if (f_valid && f_last) begin
        weight_ok[f_parity] <= 1'b0;
      end
      if (weight_valid) begin
        weight_parity                <= !weight_parity;
        weight_ok[weight_parity]     <= 1'b1;
        weight_fuse[weight_parity]   <= fuse;
        weight_value[weight_parity]  <= weight1;
        weight_other[weight_parity]  <= 7'd64 - weight1;
      end
    end
  end

  assign f_fuse    = weight_fuse[f_parity];
  assign f_weight1 = weight_value[f_parity];
  assign f_weight2 = weight_other[f_parity];

  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(f_valid && !weight_ok[f_parity]));

  logic [LANES-1:0][9:0] blended;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_blend
    logic [16:0] weighted;

    assign weighted = 17'(f_weight1) * 17'(slice_p1_q[lane])
                    + 17'(f_weight2) * 17'(slice_p2_q[lane]) + 17'd32;

    assign blended[lane] = f_fuse ? weighted[15:6] : slice_p1_q[lane];

    logic unused_weighted;
    assign unused_weighted = ^{weighted[16], weighted[5:0]};
  end

  logic                  b_clk;
  logic [LANES-1:0][9:0] slice_pred_q;

  clock_gate u_b_cg (
    .clk     (clk),
    .en      (f_valid),
    .test_en (scan_en),
    .gclk    (b_clk)
  );

  always_ff @(posedge b_clk) begin
    pr_first  <= f_first;
    pr_last   <= f_last;
    pr_tag    <= f_tag;
    pr_seg_x4 <= f_x4;
    pr_seg_y  <= f_y;
    slice_pred_q <= blended;
  end

  assign pr_sample = slice_pred_q;

  // Descriptor of the SP whose first group was issued last
  logic out_desc_clk;

  clock_gate u_out_desc_cg (
    .clk     (clk),
    .en      ((issue && (segment == 9'd0)) || rst),
    .test_en (scan_en),
    .gclk    (out_desc_clk)
  );

  always_ff @(posedge out_desc_clk) begin
    if (rst) begin
      pr_desc <= '0;
    end else begin
      pr_desc <= desc;
    end
  end

  // ==========================================================================
  // Valid bits
  // ==========================================================================

  logic [1:0] b_right;

  always_ff @(posedge clk) begin
    if (rst) begin
      i_valid      <= 1'b0;
      w_valid      <= 1'b0;
      f_valid      <= 1'b0;
      pr_valid     <= 1'b0;
      i_seg_valid  <= '0;
      w_seg_valid  <= '0;
      f_seg_valid  <= '0;
      pr_seg_valid <= '0;
      i_right      <= '0;
      w_right      <= '0;
      f_right      <= '0;
      b_right      <= '0;
    end else begin
      i_valid      <= issue;
      w_valid      <= i_valid;
      f_valid      <= w_valid;
      pr_valid     <= f_valid;
      i_seg_valid  <= issue ? next_seg_valid : '0;
      w_seg_valid  <= i_seg_valid;
      f_seg_valid  <= w_seg_valid;
      pr_seg_valid <= f_seg_valid;
      i_right      <= issue ? right_count : 2'd0;
      w_right      <= i_right;
      f_right      <= w_right;
      b_right      <= f_right;
    end
  end

  // Segments at x = 60 between issue and the left-column queue, counting
  // the adder stage
  logic [1:0] a_right;

  always_ff @(posedge clk) begin
    if (rst) begin
      a_right <= '0;
    end else begin
      a_right <= b_right;
    end
  end

  assign right_in_flight = 6'(i_right) + 6'(w_right) + 6'(f_right) + 6'(b_right) + 6'(a_right);

  // ==========================================================================
  // Waits before the first group
  // ==========================================================================

  // Residuals or left-column room that hold back the first group of an SP
  // exempt it from the loop bound, as does a late descriptor
  logic       sp_waited;
  logic [4:0] waited_delay;

  always_ff @(posedge clk) begin
    if (rst) begin
      sp_waited    <= 1'b0;
      waited_delay <= '0;
    end else begin
      if (start_build) begin
        sp_waited <= held_waited;
      end else if (active && !issue && (segment == 9'd0)) begin
        sp_waited <= 1'b1;
      end
      waited_delay <= {waited_delay[3:0], issue && (segment == 9'd0) && sp_waited};
    end
  end

  // Aligned with the first group one cycle after it leaves the fusion stage
  assign first_waited = waited_delay[4];

  // ==========================================================================
  // Status for the loader
  // ==========================================================================

  assign stage_valid = {f_valid, w_valid, i_valid};
  assign stage_tag   = {f_tag, w_tag, i_tag};

  assign window_seg_valid = w_valid ? w_seg_valid : '0;
  assign window_x4        = w_x4;
  assign window_y         = w_y;

  // Last segment issued, which tells the loader how far the previous SP
  // has gone towards the adders
  logic [1:0] last_index;

  assign last_index = count - 2'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      issued_any <= 1'b0;
      issued_tag <= '0;
      issued_x4  <= '0;
      issued_y   <= '0;
    end else if (issue) begin
      issued_any <= 1'b1;
      issued_tag <= tag;
      issued_x4  <= next_x4[last_index];
      issued_y   <= next_y[last_index];
    end
  end

endmodule
