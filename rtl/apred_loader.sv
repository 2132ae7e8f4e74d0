// ============================================================================
// apred_loader.sv
// Reference loader: reads, capture and the per-SP handshakes
// ============================================================================

module apred_loader
  import ipred_pkg::*;
#(
  parameter int SEGS = 2
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       scan_en,

  // SP descriptors
  input  logic                       sp_valid,
  output logic                       sp_ready,
  input  sp_desc_t                   sp_desc,

  // Unit ended, with bit 0 of its column
  input  logic                       unit_end,
  input  logic                       unit_end_lsb,

  // SP in the reference array
  output sp_desc_t                   cur_desc,
  output logic [1:0]                 cur_tag,
  output logic [6:0]                 cur_length,
  output logic [17:0]                avail_row,
  output logic [17:0]                avail_col,

  // Bank reads, one per bank, data three cycles after the grant
  output logic [3:0]                 rf_rd_valid,
  output logic [3:0][7:0]            rf_rd_addr,
  input  logic [3:0]                 rf_rd_grant,
  input  logic [3:0]                 rf_rsp_valid,
  input  logic [3:0][39:0]           rf_rsp_data,

  // Template memory reads, data three cycles after the request
  output logic                       above_read,
  output logic [6:0]                 above_addr,
  input  logic [39:0]                above_data,
  output logic                       left_read,
  output logic [6:0]                 left_addr,
  input  logic [63:0]                left_data,
  input  logic [59:0]                left_copy_data,
  output logic                       left_half,

  // Groups at the fusion output and at the adders
  input  logic                       pr_valid,
  input  logic                       pr_first,
  input  logic                       pr_last,
  input  logic [1:0]                 pr_tag,
  input  logic                       rc_valid,
  input  logic [SEGS-1:0]            rc_seg_valid,
  input  logic [SEGS-1:0][3:0]       rc_seg_x4,
  input  logic [SEGS-1:0][5:0]       rc_seg_y,
  input  logic [LANES-1:0][9:0]      rc_sample,

  // Predictor
  input  logic [2:0]                 stage_valid,
  input  logic [2:0][1:0]            stage_tag,
  input  logic [SEGS-1:0]            window_seg_valid,
  input  logic [SEGS-1:0][3:0]       window_x4,
  input  logic [SEGS-1:0][5:0]       window_y,
  input  logic                       copy_free,
  input  logic                       rank_free,
  output logic                       copy,
  output logic                       copy_waited,

  // Words for the reference array, one per bank slot
  output logic [3:0]                 event_valid,
  output logic [3:0][5:0]            event_x4,
  output logic [3:0][7:0]            event_y,
  output logic [3:0][3:0][9:0]       event_data,

  // Columns kept from the SP above
  output logic                       shift_col,

  // Substitution
  output logic                       subst_start,
  output logic                       subst_start_line,
  input  logic                       subst_done,
  input  logic                       subst_row_write,

  // Last segment that the predictor issued
  input  logic                       issued_any,
  input  logic [1:0]                 issued_tag,
  input  logic [3:0]                 issued_x4,
  input  logic [5:0]                 issued_y,

  // Template cost engine
  input  logic                       tc_free,
  input  logic                       tc_busy,
  output logic                       tc_start,
  output logic [7:0]                 tc_above_ready,
  output logic [7:0]                 tc_left_ready,
  output logic [68:0]                tc_row_late,
  output logic [68:0]                tc_col_late,
  output logic                       tc_final
);

  // ==========================================================================
  // Descriptor and context
  // ==========================================================================

  typedef enum logic [1:0] {
    IDLE,
    PREP,
    LOAD
  } state_t;

  state_t     state;
  logic       accept;
  logic       ux_lsb;
  logic       need_any;
  logic       corner_copy;
  logic [1:0] copy_line;
  logic       copy_lsb;
  logic [6:0] left_pair;

  logic copy_busy;

  // The next SP is taken in the cycle in which the SP before it is copied
  // to the predictor, as well as in IDLE. The array changes for it no
  // earlier than the end of PREP, so a job of the copied SP that reads its
  // template up to two cycles after the release still finds it.
  logic early_take;

  assign sp_ready = ((state == IDLE) || early_take) && !copy_busy;
  assign accept   = sp_valid && sp_ready;

  apred_ctx u_ctx (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .accept    (accept),
    .desc      (sp_desc),
    .avail_row (avail_row),
    .avail_col (avail_col),
    .left_half (left_half),
    .ux_lsb    (ux_lsb)
  );

  logic [3:0] width4;
  logic [3:0] height4;
  logic [3:0] prev_x4;
  logic [3:0] prev_y4;
  logic [3:0] prev_width4;
  logic [3:0] prev_height4;
  logic [1:0] prev_log2w;
  logic [1:0] prev_tag;
  logic       prev_same_unit;
  logic       have_sp;

  assign width4     = 4'd1 << cur_desc.log2w;
  assign height4    = 4'd1 << cur_desc.log2h;
  assign cur_length = {1'b0, width4, 2'b00} + {1'b0, height4, 2'b00} + 7'd4;

  // Groups of earlier SPs at the adders, and the previous SP's progress
  logic       a_valid;
  logic       a_first;
  logic       a_last;
  logic [1:0] a_tag;
  logic [1:0] started_tag;
  logic [1:0] finished_tag;

  always_ff @(posedge clk) begin
    if (rst) begin
      a_valid      <= 1'b0;
      a_first      <= 1'b0;
      a_last       <= 1'b0;
      a_tag        <= '0;
      started_tag  <= 2'd3;
      finished_tag <= 2'd3;
    end else begin
      a_valid <= pr_valid;
      a_first <= pr_valid && pr_first;
      a_last  <= pr_valid && pr_last;
      a_tag   <= pr_tag;
      if (a_valid && a_first) begin
        started_tag <= a_tag;
      end
      if (a_valid && a_last) begin
        finished_tag <= a_tag;
      end
    end
  end

  // Words of the previous SP are captured from the adders when none of its
  // groups has reached them before this SP was accepted; otherwise they are
  // read once the previous SP is in the banks
  logic capture_mode;
  logic prev_complete;
  logic shifted;
  logic idle_waited;

  // An SP of one block row right below the previous one, of the same shape,
  // keeps the previous column words one block higher and reads only the
  // new rows at the far end, and the corner block again for its rows. The
  // template block is read again too. The distance-2 column holds entries
  // 4 to 35 alone, so its top block is never shifted in, and after eight
  // shifts its template rows would be stale. The array shifts at the end of
  // PREP, after the SP before has left it.
  logic shift_take;

  assign shift_col  = (state == PREP) && shifted;
  assign shift_take = accept && have_sp && !sp_desc.unit_first && (sp_desc.x4 == cur_desc.x4)
                  && (sp_desc.log2w == cur_desc.log2w) && (sp_desc.log2h == cur_desc.log2h)
                  && (cur_desc.log2h == 2'd0) && (sp_desc.y4 == cur_desc.y4 + 4'd1);

  assign prev_complete = !prev_same_unit || (finished_tag == prev_tag);

  always_ff @(posedge clk) begin
    if (rst) begin
      state          <= IDLE;
      cur_desc       <= '0;
      cur_tag        <= '0;
      have_sp        <= 1'b0;
      prev_x4        <= '0;
      prev_y4        <= '0;
      prev_width4    <= '0;
      prev_height4   <= '0;
      prev_log2w     <= '0;
      prev_tag       <= '0;
      prev_same_unit <= 1'b0;
      capture_mode   <= 1'b0;
      shifted        <= 1'b0;
      idle_waited    <= 1'b0;
      copy_waited    <= 1'b0;
    end else begin
      // The loop bound does not hold for an SP whose descriptor came later
      // than the loader could take it
      if (accept) begin
        idle_waited <= 1'b0;
        copy_waited <= idle_waited;
      end else if (sp_ready && !sp_valid) begin
        idle_waited <= 1'b1;
      end

      if (accept) begin
        shifted        <= shift_take;
        cur_desc       <= sp_desc;
        cur_tag        <= cur_tag + 2'd1;
        have_sp        <= 1'b1;
        prev_x4        <= cur_desc.x4;
        prev_y4        <= cur_desc.y4;
        prev_width4    <= width4;
        prev_height4   <= height4;
        prev_log2w     <= cur_desc.log2w;
        prev_tag       <= cur_tag;
        prev_same_unit <= have_sp && !sp_desc.unit_first;
        capture_mode   <= have_sp && !sp_desc.unit_first && (started_tag != cur_tag)
                       && !(a_valid && a_first && (a_tag == cur_tag));
      end

      unique case (state)
        IDLE:    state <= accept ? PREP : IDLE;
        PREP:    state <= LOAD;
        default: state <= accept ? PREP : copy ? IDLE : LOAD;
      endcase
    end
  end

  // ==========================================================================
  // Words to read
  // ==========================================================================

  // Column word e is (x4 - 1, 4 y4 - 4 + e) and serves all three columns;
  // row word g of line d is (x4 - 1 + g, 4 y4 - d). Group 0 of the rows is
  // the corner block and comes with column words 1 to 3.
  logic signed [6:0] left_x4;
  logic signed [7:0] top_y;
  logic [17:0]       prev_col;
  logic [17:0]       prev_row;
  logic [4:0]        row1_top;
  logic [4:0]        row3_top;
  logic [3:0]        next_width4;
  logic [3:0]        next_height4;
  logic [6:0]        next_length;

  // Positions and ends of the SP are registered with its descriptor, so
  // that the issue and capture logic starts from them directly
  assign next_width4  = 4'd1 << sp_desc.log2w;
  assign next_height4 = 4'd1 << sp_desc.log2h;
  assign next_length  = {1'b0, next_width4, 2'b00} + {1'b0, next_height4, 2'b00} + 7'd4;

  always_ff @(posedge clk) begin
    if (rst) begin
      left_x4  <= -7'sd1;
      top_y    <= '0;
      row1_top <= 5'd3;
      row3_top <= 5'd3;
    end else if (accept) begin
      left_x4  <= $signed({3'b000, sp_desc.x4}) - 7'sd1;
      top_y    <= $signed({2'b00, sp_desc.y4, 2'b00});
      row1_top <= 5'((next_length + 7'd3) >> 2);
      row3_top <= 5'((next_length + 7'd1) >> 2);
    end
  end

  always_comb begin
    for (int q = 0; q < 18; q++) begin
      logic signed [6:0] block_y;
      block_y     = $signed({3'b000, cur_desc.y4}) - 7'sd1 + 7'(q);
      prev_col[q] = capture_mode
                 && (left_x4 >= $signed({3'b000, prev_x4}))
                 && (left_x4 < $signed({3'b000, prev_x4}) + $signed({3'b000, prev_width4}))
                 && (block_y >= $signed({3'b000, prev_y4}))
                 && (block_y < $signed({3'b000, prev_y4}) + $signed({3'b000, prev_height4}));
    end
    for (int g = 0; g < 18; g++) begin
      logic signed [6:0] block_x;
      block_x     = left_x4 + 7'(g);
      prev_row[g] = capture_mode
                 && (block_x >= $signed({3'b000, prev_x4}))
                 && (block_x < $signed({3'b000, prev_x4}) + $signed({3'b000, prev_width4}))
                 && ($signed({3'b000, cur_desc.y4}) - 7'sd1 >= $signed({3'b000, prev_y4}))
                 && ($signed({3'b000, cur_desc.y4}) - 7'sd1 < $signed({3'b000, prev_y4}) + $signed({3'b000, prev_height4}));
    end
  end

  // Copies for the logic that starts after PREP, to keep its load off the
  // capture decision
  logic [17:0] prev_col_q;
  logic [17:0] prev_row_q;
  logic        setup;

  always_ff @(posedge clk) begin
    if (rst) begin
      prev_col_q <= '0;
      prev_row_q <= '0;
      setup      <= 1'b0;
    end else begin
      setup <= (state == PREP);
      if (state == PREP) begin
        prev_col_q <= prev_col;
        prev_row_q <= prev_row;
      end
    end
  end

  // Pending words, cleared as they are issued
  logic [71:0]      col_need;
  logic [3:1][17:0] row_need;
  logic [71:0]      col_issue;
  logic [3:1][17:0] row_issue;

  always_ff @(posedge clk) begin
    if (rst) begin
      col_need <= '0;
      row_need <= '0;
    end else if (state == PREP) begin
      for (int e = 0; e < 72; e++) begin
        col_need[e] <= (e >= 1) && (7'(e) <= cur_length + 7'd3) && avail_col[e / 4] && !prev_col[e / 4]
                    && !(shifted && (e >= 8) && (7'(e) < cur_length));
      end
      for (int g = 0; g < 18; g++) begin
        row_need[1][g] <= (g >= 1) && (5'(g) <= row1_top) && avail_row[g] && !prev_row[g];
        row_need[2][g] <= (g >= 1) && (5'(g) <= {1'b0, width4}) && avail_row[g] && !prev_row[g];
        row_need[3][g] <= (g >= 1) && (5'(g) <= row3_top) && avail_row[g] && !prev_row[g];
      end
    end else begin
      col_need <= col_need & ~col_issue;
      row_need <= row_need & ~row_issue;
    end
  end

  // ==========================================================================
  // Issue
  // ==========================================================================

  // Each slot takes its own oldest pending word: column words first, which
  // serve all three columns, then rows at distance 3, 2 and 1. A word at
  // (x4, y) is in slot (x4 + y) mod 4, which is also its bank. Column words
  // left of the unit come two rows at a time from the left-column memory,
  // on a channel of their own.
  //
  // In the unit's top row the above lines come from the two template
  // memories, one word a cycle from each: line 0 (y = -3) from the
  // left-column memory and lines 1 and 2 from the above-line memory. The
  // column words below them come from the banks. Each slot then keeps its
  // oldest pending word for each memory and for its bank. Each memory is
  // given to the first slot that holds a word for it, and that slot offers
  // this word in place of its bank word, so that the memories work while
  // the banks do. The choice depends on pending words and registers only.
  // Corner words come from registers and count as bank words here.
  logic [71:0] left_entry;

  always_comb begin
    for (int e = 0; e < 72; e++) begin
      left_entry[e] = (left_x4 < 0) && ((top_y - 8'sd4 + 8'(e)) >= 0);
    end
  end

  logic             top_row;
  logic [3:0]       slot_any;
  logic [3:0][1:0]  slot_line;
  logic [3:0][6:0]  slot_index;
  logic [3:0]       bank_any;
  logic [3:0][1:0]  bank_line;
  logic [3:0][6:0]  bank_index;
  logic [1:0][3:0]       memory_any;
  logic [1:0][3:0][1:0]  memory_line;
  logic [1:0][3:0][6:0]  memory_index;

  assign top_row = (top_y == 8'sd0);

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      logic [1:0] residue;
      logic [1:0] memory;
      bank_any[b]   = 1'b0;
      bank_line[b]  = 2'd0;
      bank_index[b] = '0;
      for (int m = 0; m < 2; m++) begin
        memory_any[m][b]   = 1'b0;
        memory_line[m][b]  = 2'd0;
        memory_index[m][b] = '0;
      end
      for (int d = 1; d <= 3; d++) begin
        residue = 2'(b) - left_x4[1:0] + 2'(d);
        for (int k = 4; k >= 0; k--) begin
          if (((4 * k + 32'(residue)) < 18) && row_need[d][5'(4 * k + 32'(residue))]) begin
            if (top_row) begin
              memory_any[d != 3][b]   = 1'b1;
              memory_line[d != 3][b]  = 2'(d);
              memory_index[d != 3][b] = 7'(4 * k + 32'(residue));
            end else begin
              bank_any[b]   = 1'b1;
              bank_line[b]  = 2'(d);
              bank_index[b] = 7'(4 * k + 32'(residue));
            end
          end
        end
      end
      residue = 2'(b) - left_x4[1:0];
      for (int q = 17; q >= 0; q--) begin
        if (col_need[{5'(q), residue}] && !left_entry[{5'(q), residue}]) begin
          if (top_row && (q == 0) && (left_x4 >= 0)) begin
            memory_any[residue != 2'd1][b]   = 1'b1;
            memory_line[residue != 2'd1][b]  = 2'd0;
            memory_index[residue != 2'd1][b] = {5'(q), residue};
          end else begin
            bank_any[b]   = 1'b1;
            bank_line[b]  = 2'd0;
            bank_index[b] = {5'(q), residue};
          end
        end
      end
    end
  end

  // Bank reads wait while groups of SPs older than the previous one are
  // still on their way to the banks, and, without capture, for the whole
  // previous SP
  logic older_in_flight;
  logic bank_ok;

  // The predictor holds a copied SP while the one before it waits for its
  // residuals, so the SP before the previous one may not have issued a
  // single group when this one is loaded, and none of its groups is in
  // flight. The bank reads therefore also wait while more than one copied
  // SP has not yet sent its last group through the adders.
  logic [2:0] unfinished;
  logic       older_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      unfinished <= '0;
    end else begin
      unfinished <= unfinished + 3'(copy) - 3'(a_valid && a_last);
    end
  end

  assign older_pending = (unfinished > 3'd1);

  always_comb begin
    older_in_flight = (a_valid && (a_tag != prev_tag)) || (pr_valid && (pr_tag != prev_tag));
    for (int i = 0; i < 3; i++) begin
      if (stage_valid[i] && (stage_tag[i] != prev_tag)) begin
        older_in_flight = 1'b1;
      end
    end
  end

  assign bank_ok = (state == LOAD) && !older_in_flight && !older_pending && (capture_mode || prev_complete);

  // Above-line words of line 0 come through the left-column memory
  typedef enum logic [2:0] {
    FROM_BANK,
    FROM_ABOVE,
    FROM_ABOVE0,
    FROM_LEFT,
    FROM_CORNER,
    FROM_LEFT_COPY
  } source_t;

  logic [3:0]              item_pending;
  source_t [3:0]           item_source;
  logic [3:0][1:0]         item_slot;
  logic [3:0][5:0]         item_x4;
  logic [3:0][7:0]         item_y;
  logic [3:0]              item_take;
  logic [3:0]              above_pick;
  logic [3:0]              above0_pick;
  logic [7:0]              item_left_y;

  assign item_left_y = top_y - 8'sd4 + 8'(left_pair);

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      logic signed [7:0] x4;
      logic signed [7:0] y;
      if (slot_line[i] == 2'd0) begin
        x4 = {left_x4[6], left_x4};
        y  = top_y - 8'sd4 + 8'(slot_index[i]);
      end else begin
        x4 = {left_x4[6], left_x4} + 8'(slot_index[i]);
        y  = top_y - 8'(slot_line[i]);
      end
      item_pending[i] = (state == LOAD) && slot_any[i];
      item_x4[i]      = x4[5:0];
      item_y[i]       = y;
      item_slot[i]    = 2'(i);
      if ((y < 0) && (x4 < 0)) begin
        item_source[i] = FROM_CORNER;
      end else if (y == -8'sd3) begin
        item_source[i] = FROM_ABOVE0;
      end else if (y < 0) begin
        item_source[i] = FROM_ABOVE;
      end else if (x4 < 0) begin
        item_source[i] = FROM_LEFT;
      end else begin
        item_source[i] = FROM_BANK;
      end
    end
  end

  // One template-memory read of each kind a cycle, and no read whose data
  // would meet a captured word in its slot. Only words of the previous SP
  // in this SP's column or rows are captured, three cycles after the window
  // stage.
  function automatic logic near(input logic [3:0] x4, input logic [5:0] y,
                                input logic signed [6:0] column_x4, input logic signed [7:0] first_y,
                                input logic [4:0] last_group);
    logic signed [7:0] row;
    logic signed [6:0] group;
    row   = $signed({2'b00, y});
    group = $signed({3'b000, x4}) - column_x4;
    return ((group == 7'sd0) && (row >= first_y - 8'sd4) && (row <= first_y + $signed({1'b0, last_group, 2'b11}) - 8'sd4))
        || ((row >= first_y - 8'sd3) && (row < first_y) && (group >= 7'sd0) && (group <= $signed({2'b00, last_group})));
  endfunction

  logic [3:0] capture_banks;

  always_comb begin
    capture_banks = '0;
    for (int s = 0; s < SEGS; s++) begin
      if (capture_mode && need_any && (stage_tag[1] == prev_tag) && window_seg_valid[s]
          && near(window_x4[s], window_y[s], left_x4, top_y, row1_top)) begin
        capture_banks[window_x4[s][1:0] + window_y[s][1:0]] = 1'b1;
      end
    end
  end

  // Left channel: the oldest pending row pair whose two slots are free.
  // Pairs alternate between slots 3 and 0 and slots 1 and 2.
  logic [1:0]       pair_any;
  logic [1:0][6:0]  pair_entry;
  logic [1:0]       pair_free;
  logic             left_take;
  logic [1:0]       left_slot;

  always_comb begin
    pair_any   = '0;
    pair_entry = '0;
    for (int e = 71; e >= 0; e--) begin
      if (col_need[e] && left_entry[e]) begin
        pair_any[(e / 2) % 2]   = 1'b1;
        pair_entry[(e / 2) % 2] = 7'(e & ~1);
      end
    end
    for (int k = 0; k < 2; k++) begin
      pair_free[k] = pair_any[k] && !capture_banks[left_x4[1:0] + 2'(2 * k)]
                  && !capture_banks[left_x4[1:0] + 2'(2 * k + 1)];
    end
  end

  // Second left channel through the copy in the above-line memory. It
  // serves an SP below the unit's top row, which reads no above line, when
  // the pairs of both slot pairs are free. The first channel then takes
  // slots 3 and 0 and the copy slots 1 and 2, because a left-column word is
  // at x4 = -1.
  logic below_top;
  logic dual;

  assign below_top = (cur_desc.y4 != 4'd0);
  assign dual      = below_top && (&pair_free) && !corner_copy;

  always_comb begin
    if (pair_free[0] && (!pair_free[1] || dual || (pair_entry[0] < pair_entry[1]))) begin
      left_pair = pair_entry[0];
    end else begin
      left_pair = pair_entry[1];
    end
  end

  assign left_slot = left_x4[1:0] + left_pair[1:0];
  assign left_take = (state == LOAD) && (|pair_free) && !(corner_copy && (copy_line == 2'd0));

  // Memory 0 is the left-column memory, which a pending left-column pair
  // or the corner copy of line 0 uses first; memory 1 is the above-line
  // memory, which the corner copy of lines 1 and 2 uses first.
  logic [1:0][3:0] memory_pick;

  always_comb begin
    logic [1:0] memory_busy;
    memory_busy[0] = (|pair_any) || (corner_copy && (copy_line == 2'd0));
    memory_busy[1] = corner_copy && (copy_line != 2'd0);
    memory_pick    = '0;
    for (int b = 0; b < 4; b++) begin
      if (memory_any[0][b] && !memory_busy[0]) begin
        memory_pick[0][b] = 1'b1;
        memory_busy[0]    = 1'b1;
      end else if (memory_any[1][b] && !memory_busy[1]) begin
        memory_pick[1][b] = 1'b1;
        memory_busy[1]    = 1'b1;
      end
    end
    for (int b = 0; b < 4; b++) begin
      slot_any[b] = bank_any[b] || memory_pick[0][b] || memory_pick[1][b];
      if (memory_pick[0][b]) begin
        slot_line[b]  = memory_line[0][b];
        slot_index[b] = memory_index[0][b];
      end else if (memory_pick[1][b]) begin
        slot_line[b]  = memory_line[1][b];
        slot_index[b] = memory_index[1][b];
      end else begin
        slot_line[b]  = bank_line[b];
        slot_index[b] = bank_index[b];
      end
    end
  end

  logic       left2_take;
  logic [6:0] left2_pair;
  logic [1:0] left2_slot;
  logic [7:0] item_left2_y;

  assign left2_take   = left_take && dual;
  assign left2_pair   = pair_entry[1];
  assign left2_slot   = 2'd1;
  assign item_left2_y = top_y - 8'sd4 + 8'(left2_pair);

  // Both left channels by index
  logic [1:0]       channel_take;
  logic [1:0][6:0]  channel_pair;
  logic [1:0][1:0]  channel_slot;
  logic [1:0][7:0]  channel_y;

  assign channel_take = {left2_take, left_take};
  assign channel_pair = {left2_pair, left_pair};
  assign channel_slot = {left2_slot, left_slot};
  assign channel_y    = {item_left2_y, item_left_y};

  always_comb begin
    logic above_taken;
    logic above0_taken;
    above_taken  = corner_copy && (copy_line != 2'd0);
    above0_taken = left_take || (corner_copy && (copy_line == 2'd0));
    for (int i = 0; i < 4; i++) begin
      above_pick[i]  = 1'b0;
      above0_pick[i] = 1'b0;
      if (item_pending[i] && !capture_banks[item_slot[i]]) begin
        if ((item_source[i] == FROM_ABOVE) && !above_taken) begin
          above_pick[i] = 1'b1;
          above_taken   = 1'b1;
        end
        if ((item_source[i] == FROM_ABOVE0) && !above0_taken) begin
          above0_pick[i] = 1'b1;
          above0_taken   = 1'b1;
        end
      end
    end
  end

  always_comb begin
    rf_rd_valid = '0;
    rf_rd_addr  = '0;
    above_read  = corner_copy && (copy_line != 2'd0);
    above_addr  = {copy_line, 5'({copy_lsb, 4'd15})};
    left_read   = left_take || (corner_copy && (copy_line == 2'd0));
    left_addr   = left_take ? {1'b0, left_half, 5'(item_left_y >> 1)} : {2'b10, 5'({copy_lsb, 4'd15})};
    for (int i = 0; i < 4; i++) begin
      item_take[i] = 1'b0;
      unique case (item_source[i])
        FROM_BANK: begin
          if (item_pending[i] && bank_ok && !capture_banks[item_slot[i]]) begin
            rf_rd_valid[item_slot[i]] = 1'b1;
            rf_rd_addr[item_slot[i]]  = {item_y[i][5:0], item_x4[i][3:2]};
            item_take[i]              = rf_rd_grant[item_slot[i]];
          end
        end
        FROM_ABOVE: begin
          if (above_pick[i]) begin
            above_read   = 1'b1;
            above_addr   = {2'(item_y[i] + 8'sd3), 5'({ux_lsb, 4'd0} + item_x4[i][4:0])};
            item_take[i] = 1'b1;
          end
        end
        FROM_ABOVE0: begin
          if (above0_pick[i]) begin
            left_read    = 1'b1;
            left_addr    = {2'b10, 5'({ux_lsb, 4'd0} + item_x4[i][4:0])};
            item_take[i] = 1'b1;
          end
        end
        default: begin
          item_take[i] = item_pending[i] && !capture_banks[item_slot[i]];
        end
      endcase
      if (left2_take || (left_take && ((2'(i) == left_slot) || (2'(i) == left_slot + 2'd1)))) begin
        rf_rd_valid[i] = 1'b0;
        item_take[i]   = 1'b0;
      end
    end
    if (left2_take) begin
      above_read = 1'b1;
      above_addr = {left_half, left_half, 5'(item_left2_y >> 1)};
    end
  end

  always_comb begin
    col_issue = '0;
    row_issue = '0;
    for (int c = 0; c < 2; c++) begin
      if (channel_take[c]) begin
        col_issue[channel_pair[c]]        = 1'b1;
        col_issue[channel_pair[c] + 7'd1] = 1'b1;
      end
    end
    for (int i = 0; i < 4; i++) begin
      if (item_take[i]) begin
        if (slot_line[i] == 2'd0) begin
          col_issue[slot_index[i]] = 1'b1;
        end else begin
          row_issue[slot_line[i]][slot_index[i][4:0]] = 1'b1;
        end
      end
    end
  end

  // Line-0 above words in the left-column memory have 16-bit fields
  logic [39:0] above0_data;

  for (genvar i = 0; i < 4; i++) begin : g_above0
    assign above0_data[10 * i +: 10] = left_data[16 * i +: 10];
  end

  logic unused_left_data;
  assign unused_left_data = ^left_data[63:60];

  // ==========================================================================
  // Above-left corner
  // ==========================================================================

  // Columns 60 to 63 of the above lines share their memory slot with the
  // last four columns that the next unit's reads bring in, so they are
  // copied out when a unit ends and serve the next unit as its corner. A
  // unit ended before any CU makes its copy too. The next unit's reads reach
  // column 60 of a line many cycles after the three copy reads.
  logic [2:0][39:0] corner;
  logic [2:0][39:0] next_corner;
  logic [3:0][39:0] corner_word;

  // Four entries, so that the 2-bit line index stays in range. Lines -3 to
  // -1 use entries 0 to 2.
  assign corner_word = {corner[2], corner};
  logic [2:0]       copy_pending;
  logic [2:0][1:0]  copy_pending_line;

  assign corner_copy = (copy_line != 2'd3);

  always_ff @(posedge clk) begin
    if (rst) begin
      copy_line         <= 2'd3;
      copy_pending      <= '0;
      copy_pending_line <= '0;
      copy_lsb          <= 1'b0;
      copy_busy         <= 1'b0;
      corner            <= '0;
      next_corner       <= '0;
    end else begin
      if (unit_end) begin
        copy_line <= 2'd0;
        copy_lsb  <= unit_end_lsb;
      end else if (corner_copy) begin
        copy_line <= copy_line + 2'd1;
      end
      if (accept && sp_desc.unit_first) begin
        corner <= next_corner;
      end
      copy_busy         <= unit_end || corner_copy || (|copy_pending[1:0]);
      copy_pending      <= {copy_pending[1:0], corner_copy && !unit_end};
      copy_pending_line <= {copy_pending_line[1:0], copy_line};
      if (copy_pending[2]) begin
        next_corner[copy_pending_line[2]] <= (copy_pending_line[2] == 2'd0) ? above0_data : above_data;
      end
    end
  end

  // ==========================================================================
  // Reads in flight
  // ==========================================================================

  logic [2:0][3:0]            flight_valid;
  source_t [2:0][3:0]         flight_source;
  logic [2:0][3:0][5:0]       flight_x4;
  logic [2:0][3:0][7:0]       flight_y;
  logic [2:0][3:0]            flight_early;
  logic [6:0]                 outstanding;
  logic [6:0]                 outstanding_early;
  logic [3:0]                 new_valid;
  source_t [3:0]              new_source;
  logic [3:0][5:0]            new_x4;
  logic [3:0][7:0]            new_y;
  logic [3:0]                 new_early;

  always_comb begin
    new_valid  = '0;
    new_source = {4{FROM_BANK}};
    new_x4     = '0;
    new_y      = '0;
    new_early  = '0;
    for (int c = 0; c < 2; c++) begin
      if (channel_take[c]) begin
        for (int k = 0; k < 2; k++) begin
          new_valid[channel_slot[c] + 2'(k)]  = 1'b1;
          new_source[channel_slot[c] + 2'(k)] = (c == 0) ? FROM_LEFT : FROM_LEFT_COPY;
          new_x4[channel_slot[c] + 2'(k)]     = 6'h3F;
          new_y[channel_slot[c] + 2'(k)]      = channel_y[c] + 8'(k);
          new_early[channel_slot[c] + 2'(k)]  = 1'b1;
        end
      end
    end
    for (int i = 0; i < 4; i++) begin
      if (item_take[i]) begin
        new_valid[item_slot[i]]  = 1'b1;
        new_source[item_slot[i]] = item_source[i];
        new_x4[item_slot[i]]     = item_x4[i];
        new_y[item_slot[i]]      = item_y[i];
        new_early[item_slot[i]]  = (slot_line[i] == 2'd0) || (slot_line[i] == 2'd3);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      flight_valid      <= '0;
      flight_source     <= '0;
      flight_x4         <= '0;
      flight_y          <= '0;
      flight_early      <= '0;
      outstanding       <= '0;
      outstanding_early <= '0;
    end else begin
      flight_valid  <= {flight_valid[1:0], new_valid};
      flight_source <= {flight_source[1:0], new_source};
      flight_x4     <= {flight_x4[1:0], new_x4};
      flight_y      <= {flight_y[1:0], new_y};
      flight_early  <= {flight_early[1:0], new_early};
      outstanding   <= outstanding + 7'($countones(new_valid)) - 7'($countones(flight_valid[2]));
      outstanding_early <= outstanding_early + 7'($countones(new_valid & new_early))
                         - 7'($countones(flight_valid[2] & flight_early[2]));
    end
  end

  // ==========================================================================
  // Words for the array
  // ==========================================================================

  logic capture_on;

  // A left-column word holds x = -3 to -1 of an even and an odd row
  logic [1:0][3:0][9:0] left_word;
  logic [1:0][3:0][9:0] left_copy_word;

  for (genvar p = 0; p < 2; p++) begin : g_left_word
    assign left_word[p][0]      = '0;
    assign left_copy_word[p][0] = '0;
    for (genvar i = 1; i < 4; i++) begin : g_sample
      assign left_word[p][i]      = left_data[30 * p + 10 * (i - 1) +: 10];
      assign left_copy_word[p][i] = left_copy_data[30 * p + 10 * (i - 1) +: 10];
    end
  end

  assign capture_on = capture_mode && need_any && rc_valid && (a_tag == prev_tag) && (state != IDLE);

  always_comb begin
    event_valid = '0;
    event_x4    = '0;
    event_y     = '0;
    event_data  = '0;
    for (int s = 0; s < SEGS; s++) begin
      if (capture_on && rc_seg_valid[s] && near(rc_seg_x4[s], rc_seg_y[s], left_x4, top_y, row1_top)) begin
        event_valid[rc_seg_x4[s][1:0] + rc_seg_y[s][1:0]] = 1'b1;
        event_x4[rc_seg_x4[s][1:0] + rc_seg_y[s][1:0]]    = {2'b00, rc_seg_x4[s]};
        event_y[rc_seg_x4[s][1:0] + rc_seg_y[s][1:0]]     = {2'b00, rc_seg_y[s]};
        for (int i = 0; i < 4; i++) begin
          event_data[rc_seg_x4[s][1:0] + rc_seg_y[s][1:0]][i] = rc_sample[4 * s + i];
        end
      end
    end
    for (int b = 0; b < 4; b++) begin
      if (flight_valid[2][b]) begin
        event_valid[b] = 1'b1;
        event_x4[b]    = flight_x4[2][b];
        event_y[b]     = flight_y[2][b];
        for (int i = 0; i < 4; i++) begin
          unique case (flight_source[2][b])
            FROM_BANK:      event_data[b][i] = rf_rsp_data[b][10 * i +: 10];
            FROM_ABOVE:     event_data[b][i] = above_data[10 * i +: 10];
            FROM_ABOVE0:    event_data[b][i] = above0_data[10 * i +: 10];
            FROM_LEFT:      event_data[b][i] = left_word[flight_y[2][b][0]][i];
            FROM_LEFT_COPY: event_data[b][i] = ((b == 1) || (b == 2)) ? left_copy_word[flight_y[2][b][0]][i] : '0;
            default:        event_data[b][i] = corner_word[2'(flight_y[2][b] + 8'sd3)][10 * i +: 10];
          endcase
        end
      end
    end
  end

  // ==========================================================================
  // Completion
  // ==========================================================================

  // Previous SP's groups within the line ranges
  always_comb begin
    need_any = (|(prev_col & ((18'd1 << (row1_top + 5'd1)) - 18'd1)))
            || (|(prev_row & ((18'd1 << (row1_top + 5'd1)) - 18'd1)));
  end

  logic reads_early_done;
  logic reads_done;

  assign reads_early_done = (state == LOAD) && !(|col_need) && !(|row_need[3]) && (outstanding_early == 7'd0);
  assign reads_done       = (state == LOAD) && !(|col_need) && !(|row_need) && (outstanding == 7'd0);

  // ==========================================================================
  // Open distance-3 entries
  // ==========================================================================

  // An entry of the distance-3 line captured from the previous SP is open
  // until its word is captured. An unavailable group whose substitution
  // takes its value from such an entry stays open until the line is
  // substituted a second time, after the last capture.
  logic [17:0] use3_col;
  logic [17:0] use3_row;
  logic [17:0] open_col;
  logic [17:0] open_row;
  logic [17:0] tail_col;
  logic [17:0] tail_row;

  always_comb begin
    logic fallback_open;
    logic carry_open;
    logic source_open;
    logic found;

    for (int q = 0; q < 18; q++) begin
      use3_col[q] = avail_col[q] && (5'(q) <= row3_top);
      use3_row[q] = avail_row[q] && (5'(q) <= row3_top);
      open_col[q] = prev_col_q[q] && (5'(q) <= row3_top);
      open_row[q] = prev_row_q[q] && (5'(q) <= row3_top);
    end

    // First available group in substitution order
    fallback_open = 1'b0;
    found         = 1'b0;
    for (int q = 17; q >= 0; q--) begin
      if (!found && use3_col[q]) begin
        fallback_open = open_col[q];
        found         = 1'b1;
      end
    end
    for (int g = 1; g < 18; g++) begin
      if (!found && use3_row[g]) begin
        fallback_open = open_row[g];
        found         = 1'b1;
      end
    end

    // Column chain from the far end
    source_open = fallback_open;
    for (int q = 17; q >= 0; q--) begin
      tail_col[q] = !use3_col[q] && source_open;
      if (use3_col[q]) begin
        source_open = open_col[q];
      end
    end

    // Corner carry, then the row chain
    carry_open = fallback_open;
    found      = 1'b0;
    for (int q = 0; q < 18; q++) begin
      if (!found && use3_col[q]) begin
        carry_open = open_col[q];
        found      = 1'b1;
      end
    end
    source_open = carry_open;
    for (int g = 0; g < 18; g++) begin
      tail_row[g] = !use3_row[g] && source_open;
      if (use3_row[g]) begin
        source_open = open_row[g];
      end
    end
  end

  // Captured words of the distance-3 line. A word is written whenever its
  // entry is open, so the capture window need not be checked again. The
  // position is taken from the window stage three cycles earlier, to keep
  // this decode off the adders' outputs, which also drive the array.
  logic [2:0][SEGS-1:0][3:0] cap_x4;
  logic [2:0][SEGS-1:0][5:0] cap_y;
  logic [71:0]               col3_capture;
  logic [17:0]               row3_capture;

  always_ff @(posedge clk) begin
    cap_x4 <= {cap_x4[1:0], window_x4};
    cap_y  <= {cap_y[1:0], window_y};
  end

  always_comb begin
    col3_capture = '0;
    row3_capture = '0;
    for (int s = 0; s < SEGS; s++) begin
      logic [7:0] entry;
      logic [6:0] group;
      entry = {2'b00, cap_y[2][s]} - top_y + 8'd4;
      group = {3'b000, cap_x4[2][s]} - left_x4;
      if (capture_on && rc_seg_valid[s]) begin
        if ((group == 7'd0) && (entry < 8'd72)) begin
          col3_capture[entry[6:0]] = 1'b1;
        end
        if (({2'b00, cap_y[2][s]} == top_y - 8'sd3) && (group < 7'd18)) begin
          row3_capture[group[4:0]] = 1'b1;
        end
      end
    end
  end

  // Words captured in PREP, before the open entries are set
  logic [71:0] prep_col_capture;
  logic [17:0] prep_row_capture;
  logic [71:0] col3_open;
  logic [17:0] row3_open;
  logic [17:0] col3_tail;
  logic [17:0] row3_tail;
  logic [71:0] col3_open_next;
  logic [17:0] row3_open_next;
  logic [17:0] col3_tail_next;
  logic [17:0] row3_tail_next;
  logic        open_any;
  logic        tail_any;
  logic        final_started;
  logic        final_run;
  logic        redo_start;

  // Both are registered from the next state, so that the substitution's
  // line select, which fans out over the whole array, starts from flops
  logic open_none_next;
  logic tail_none_next;

  assign open_none_next = !(|col3_open_next) && !(|row3_open_next);
  assign tail_none_next = !(|col3_tail_next) && !(|row3_tail_next);

  always_comb begin
    col3_open_next = col3_open & ~col3_capture;
    row3_open_next = row3_open & ~row3_capture;
    col3_tail_next = col3_tail;
    row3_tail_next = row3_tail;
    if (final_run) begin
      col3_tail_next = '0;
    end
    if (final_started && subst_row_write) begin
      row3_tail_next = '0;
    end
    if (setup) begin
      for (int e = 0; e < 72; e++) begin
        col3_open_next[e] = open_col[e / 4] && !col3_capture[e] && !prep_col_capture[e];
      end
      row3_open_next = open_row & ~row3_capture & ~prep_row_capture;
      col3_tail_next = tail_col;
      row3_tail_next = tail_row;
    end else if (state != LOAD) begin
      col3_open_next = '0;
      row3_open_next = '0;
      col3_tail_next = '0;
      row3_tail_next = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      col3_open        <= '0;
      row3_open        <= '0;
      col3_tail        <= '0;
      row3_tail        <= '0;
      prep_col_capture <= '0;
      prep_row_capture <= '0;
      open_any         <= 1'b0;
      tail_any         <= 1'b0;
      tc_final         <= 1'b0;
    end else begin
      col3_open        <= col3_open_next;
      row3_open        <= row3_open_next;
      col3_tail        <= col3_tail_next;
      row3_tail        <= row3_tail_next;
      prep_col_capture <= col3_capture;
      prep_row_capture <= row3_capture;
      open_any         <= !open_none_next;
      tail_any         <= !tail_none_next;
      tc_final         <= (state == LOAD) && !setup && open_none_next && tail_none_next;
    end
  end

  // The engine starts ahead of tc_final when the rows of the previous SP
  // up to its last open distance-3 entry, less the one in progress, take
  // about as many cycles to arrive as the engine's issue and its four-cycle
  // wait for dropped jobs, within two rows. Earlier, more of its jobs would
  // read open rows and be dropped. Later, they would be run again after a
  // longer wait than a start on tc_final.
  logic [6:0]  open_rows;
  logic [6:0]  row_rows;
  logic [11:0] open_cycles;
  logic [11:0] issue_cycles;
  logic [11:0] open_window;
  logic        early;

  // Last open column row, fixed once the open entries are set
  logic signed [7:0] col_last_row;

  always_ff @(posedge clk) begin
    if (rst) begin
      col_last_row <= '0;
    end else if (setup) begin
      col_last_row <= top_y - 8'sd4;
      for (int e = 0; e < 72; e++) begin
        if (open_col[e / 4]) begin
          col_last_row <= top_y - 8'sd4 + 8'(e);
        end
      end
    end
  end

  // Rows are registered before the compare. A row of the previous SP
  // takes prev_width4 / SEGS cycles, its last word is captured four cycles
  // after its issue, and the engine issues JOBS jobs a cycle.
  logic [6:0] wait_rows;

  always_ff @(posedge clk) begin
    if (rst) begin
      wait_rows <= '0;
    end else begin
      wait_rows <= (open_rows > row_rows) ? open_rows : row_rows;
    end
  end

  assign open_cycles  = ((12'(wait_rows - 7'd1) << prev_log2w) + 12'(4 * SEGS)) * 12'(TCE_LANES / 8);
  assign issue_cycles = (12'(width4 + height4) * 12'd6 + 12'(4 * (TCE_LANES / 8))) * 12'(SEGS);
  assign open_window  = 12'(2 * SEGS * (TCE_LANES / 8)) << prev_log2w;

  always_ff @(posedge clk) begin
    if (rst) begin
      early <= 1'b0;
    end else begin
      early <= (state == LOAD) && (wait_rows != 7'd0) && (open_cycles >= issue_cycles)
            && (open_cycles < issue_cycles + open_window);
    end
  end

  // C[j] is column entry j + 1 and R[i] row entry i + 1
  for (genvar i = 0; i < 69; i++) begin : g_late
    assign tc_col_late[i] = col3_open[i + 1] || col3_tail[(i + 1) / 4];
    assign tc_row_late[i] = row3_open[(i + 1) / 4] || row3_tail[(i + 1) / 4];
  end

  // ==========================================================================
  // Substitution and engine start
  // ==========================================================================

  // Distance 3 is substituted as soon as its reads are done, and again
  // after the last capture when an open entry feeds a substituted group.
  // The first substitution is the final one when no entry is open by then,
  // and waits for the open entries to be set.
  // Distance 1 follows the whole previous SP.
  logic subst3_started;
  logic subst3_done;
  logic subst1_started;
  logic subst1_done;
  logic tc_started;
  logic released;
  logic subst_busy;

  assign redo_start       = subst3_done && tail_any && !open_any && !final_started && !subst_busy;
  assign final_run        = subst_start && subst_start_line && !open_any;
  assign subst_start      = (!subst3_started && reads_early_done && !setup) || redo_start
                         || (subst3_done && !tail_any && !subst1_started && reads_done
                             && (!need_any || prev_complete) && !subst_busy);
  assign subst_start_line = !subst3_started || redo_start;

  // The engine starts before the previous SP has reached the adders. It
  // drops a job that reads an open entry and runs it again once
  // tc_final is set, and holds a job until its template samples are in
  // the array.
  assign tc_start = (subst3_done || (subst_done && !subst1_started)) && !tc_started && reads_done
                 && rank_free && tc_free && (tc_final || early);
  assign copy     = subst1_done && released && copy_free;
  assign early_take = (state == LOAD) && copy;

  always_ff @(posedge clk) begin
    if (rst) begin
      subst3_started <= 1'b0;
      subst3_done    <= 1'b0;
      subst1_started <= 1'b0;
      subst1_done    <= 1'b0;
      subst_busy     <= 1'b0;
      final_started  <= 1'b0;
      tc_started     <= 1'b0;
      released       <= 1'b0;
    end else if (state != LOAD) begin
      subst3_started <= 1'b0;
      subst3_done    <= 1'b0;
      subst1_started <= 1'b0;
      subst1_done    <= 1'b0;
      subst_busy     <= 1'b0;
      final_started  <= 1'b0;
      tc_started     <= 1'b0;
      released       <= 1'b0;
    end else begin
      if (final_run) begin
        final_started <= 1'b1;
      end
      if (subst_start) begin
        subst_busy <= 1'b1;
        if (!subst3_started) begin
          subst3_started <= 1'b1;
        end else if (!redo_start) begin
          subst1_started <= 1'b1;
        end
      end
      if (subst_done) begin
        subst_busy <= 1'b0;
        if (subst1_started) begin
          subst1_done <= 1'b1;
        end else begin
          subst3_done <= 1'b1;
        end
      end
      if (tc_start) begin
        tc_started <= 1'b1;
      end

      // Released one cycle after no job is left before the position stage.
      // Such a job reads its template at most two cycles later, before the
      // next SP can change the array, two cycles after copy.
      if (tc_started && !tc_busy) begin
        released <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Template readiness
  // ==========================================================================

  // A template block captured from the previous SP is ready once that SP's
  // segment with the block's last word has been issued by the predictor.
  // The word is written into the array four cycles after that segment's
  // issue register, in time for the difference stage of a job that the
  // engine issues on the registered ready bit. Segments of one SP are
  // issued in raster order.
  logic              prev_issuing;
  logic signed [7:0] issued_row;
  logic [7:0]        above_ready;
  logic [7:0]        left_ready;

  assign prev_issuing = issued_any && (issued_tag == prev_tag);
  assign issued_row   = $signed({2'b00, issued_y});

  function automatic logic passed(input logic signed [7:0] row, input logic [3:0] x4,
                                  input logic issuing, input logic signed [7:0] done_row,
                                  input logic [3:0] done_x4);
    return issuing && ((done_row > row) || ((done_row == row) && (done_x4 >= x4)));
  endfunction

  always_comb begin
    for (int n = 0; n < 8; n++) begin
      above_ready[n] = !prev_row_q[n + 1]
                    || passed(top_y - 8'sd1, cur_desc.x4 + 4'(n), prev_issuing, issued_row, issued_x4);
      left_ready[n]  = !prev_col_q[n + 1]
                    || passed(top_y + 8'(4 * n + 3), cur_desc.x4 - 4'd1, prev_issuing, issued_row, issued_x4);
    end
  end

  // Rows of the previous SP still to be issued up to the last open entry
  // of each distance-3 line
  always_comb begin
    logic signed [7:0] progress;
    logic signed [7:0] rows;
    progress  = prev_issuing ? issued_row : $signed({2'b00, prev_y4, 2'b00});
    rows      = col_last_row - progress;
    open_rows = '0;
    if ((col3_open != '0) && (rows >= 0)) begin
      open_rows = 7'(rows) + 7'd1;
    end
    rows     = top_y - 8'sd3 - progress;
    row_rows = '0;
    if ((row3_open != '0) && (rows >= 0)) begin
      row_rows = 7'(rows) + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tc_above_ready <= '0;
      tc_left_ready  <= '0;
    end else begin
      tc_above_ready <= above_ready;
      tc_left_ready  <= left_ready;
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // Bank data returns in the slot and cycle the loader expects
  for (genvar b = 0; b < 4; b++) begin : g_rsp
    assert property (@(posedge clk) disable iff (rst !== 1'b0)
      rf_rsp_valid[b] == (flight_valid[2][b] && (flight_source[2][b] == FROM_BANK)));
  end

  // Left-column words are at x4 = -1, which the copy channel's fixed slots
  // rely on
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !left_take || (left_x4 == -7'sd1));

  // Every SP that reaches the adders was copied before
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(a_valid && a_last && (unfinished == 3'd0)));

  // A read and a captured word never meet in one slot
  logic [3:0] capture_slots;

  always_comb begin
    capture_slots = '0;
    for (int s = 0; s < SEGS; s++) begin
      if (capture_on && rc_seg_valid[s] && near(rc_seg_x4[s], rc_seg_y[s], left_x4, top_y, row1_top)) begin
        capture_slots[rc_seg_x4[s][1:0] + rc_seg_y[s][1:0]] = 1'b1;
      end
    end
  end

  assert property (@(posedge clk) disable iff (rst !== 1'b0) (flight_valid[2] & capture_slots) == 4'd0);

  // A captured word's position matches its window stage three cycles before
  for (genvar s = 0; s < SEGS; s++) begin : g_cap
    assert property (@(posedge clk) disable iff (rst !== 1'b0)
      !(capture_on && rc_seg_valid[s]) || ((cap_x4[2][s] == rc_seg_x4[s]) && (cap_y[2][s] == rc_seg_y[s])));
  end

  // A captured template word is in the array before the difference stage
  // of any job issued on its block's ready bit, four cycles after issue
  logic [3:0][7:0] above_seen;
  logic [3:0][7:0] left_seen;

  always_ff @(posedge clk) begin
    if (rst || accept) begin
      above_seen <= '0;
      left_seen  <= '0;
    end else begin
      above_seen <= {above_seen[2:0], tc_above_ready & {8{tc_start || tc_started}}};
      left_seen  <= {left_seen[2:0], tc_left_ready & {8{tc_start || tc_started}}};
    end
  end

  logic [7:0] above_late;
  logic [7:0] left_late;

  always_comb begin
    above_late = '0;
    left_late  = '0;
    for (int s = 0; s < SEGS; s++) begin
      logic signed [7:0] row;
      row = $signed({2'b00, rc_seg_y[s]});
      if (capture_on && rc_seg_valid[s]) begin
        for (int n = 0; n < 8; n++) begin
          if (((row == top_y - 8'sd1) || (row == top_y - 8'sd2)) && (rc_seg_x4[s] == cur_desc.x4 + 4'(n))
              && above_seen[3][n]) begin
            above_late[n] = 1'b1;
          end
          if ((rc_seg_x4[s] == cur_desc.x4 - 4'd1) && (cur_desc.x4 != 4'd0)
              && (row >= top_y + 8'(4 * n)) && (row <= top_y + 8'(4 * n + 3)) && left_seen[3][n]) begin
            left_late[n] = 1'b1;
          end
        end
      end
    end
  end

  assert property (@(posedge clk) disable iff (rst !== 1'b0) (above_late == '0) && (left_late == '0));

endmodule
