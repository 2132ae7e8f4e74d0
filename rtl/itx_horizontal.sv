// ============================================================================
// itx_horizontal.sv
// Second-stage pass sequence and residual output
// ============================================================================

module itx_horizontal
  import ipred_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,

  // Next sub-partition with its first-stage results written
  input  logic                       head_valid,
  input  logic                       head_half,
  input  logic                       head_full,
  input  logic [1:0]                 head_log2w,
  input  logic [1:0]                 head_log2h,
  input  logic [1:0]                 head_trh,
  output logic                       start,
  output logic                       active,
  output logic                       active_half,

  // Result region read out
  output logic                       reads_done,
  output logic                       reads_done_half,
  output logic                       reads_done_full,

  // Lane issue
  output logic                       issue_valid,
  output logic                       issue_first,
  output logic                       issue_last,
  output logic                       issue_half,
  output logic                       issue_swap,
  output logic [1:0]                 issue_offset,
  output logic [1:0]                 issue_kind,
  output logic [1:0]                 issue_size,
  output logic [4:0]                 issue_k,

  // Lane results
  input  logic [ITX_MULTS-1:0][15:0] result,
  input  logic                       land_next,
  input  logic [5:1]                 last_in_flight,

  // Buffer reads, held off by coefficient beats into the same half
  input  logic [1:0]                 load_block,
  output logic [1:0]                 read_enable,
  output logic                       read_half,
  output logic [1:0][6:0]            read_addr,

  // Residuals to reconstruction
  output logic                       rs_valid,
  input  logic                       rs_ready,
  output logic [127:0]               rs_data,
  output logic                       rs_last
);

  localparam int BEATS = ITX_MULTS / 8;

  // Rows a pass: lanes / N, at most 8 for the two read words, at most H
  function automatic logic [3:0] pass_slots(input logic [1:0] log2n, input logic [1:0] log2other);
    int slots;
    slots = (ITX_MULTS / 4) >> log2n;
    if (slots > 8) begin
      slots = 8;
    end
    if (slots > (4 << log2other)) begin
      slots = 4 << log2other;
    end
    return 4'(slots);
  endfunction

  // ==========================================================================
  // Sub-partition and pass state
  // ==========================================================================

  logic       active_q;
  logic       half_q;
  logic       full_q;
  logic [1:0] log2w_q;
  logic [1:0] log2h_q;
  logic [1:0] kind_q;
  logic [5:0] row_q;
  logic [4:0] k_q;

  logic       engine_free;
  logic       take_head;
  logic       grant;

  // ==========================================================================
  // Read request
  // ==========================================================================

  logic [3:0] slots;
  logic [5:0] height;
  logic [5:0] rows_left;
  logic [3:0] slots_used;
  logic [7:0] word_low;
  logic       second_word;
  logic       macro_low;
  logic       column_last;
  logic       pass_last;
  logic       block_done;
  logic [1:0] read_need;
  logic [6:0] base;

  always_comb begin
    slots       = pass_slots(log2w_q, log2h_q);
    height      = 6'd4 << log2h_q;
    rows_left   = height - row_q;
    slots_used  = (rows_left < {2'd0, slots}) ? rows_left[3:0] : slots;
    word_low    = ({3'd0, k_q} << log2h_q) + {4'd0, row_q[5:2]};
    second_word = ({3'd0, row_q[1:0]} + {1'd0, slots_used}) > 5'd4;
    macro_low   = word_low[0];
    column_last = k_q == 5'((6'd4 << log2w_q) - 6'd1);
    pass_last   = rows_left <= {2'd0, slots};
    block_done  = column_last & pass_last;
    base        = full_q ? 7'd0 : 7'd64;
    read_need   = 2'b00;
    read_need[macro_low]  = active_q;
    read_need[~macro_low] = active_q & second_word;
  end

  // ==========================================================================
  // Output state
  // ==========================================================================

  // The lanes hold one pass of residuals. A pass issues its last read only
  // when the previous one has landed and left, so a landing never overwrites
  // residuals still waiting for rs_ready.
  logic [2:0] pending_beats_q;
  logic       pending_block_last_q;
  logic [2:0] beats_left_q;
  logic [2:0] beat_q;
  logic       out_block_last_q;

  assign grant = active_q
               & ~load_block[half_q]
               & ~(column_last & ((last_in_flight != 5'd0) | (beats_left_q != 3'd0)));

  assign read_half   = half_q;
  assign read_enable = grant ? read_need : 2'b00;

  always_comb begin
    read_addr             = '0;
    read_addr[macro_low]  = base + word_low[7:1];
    read_addr[~macro_low] = base + 7'((word_low + 8'd1) >> 1);
  end

  assign issue_valid  = grant;
  assign issue_first  = k_q == 5'd0;
  assign issue_last   = column_last;
  assign issue_half   = half_q;
  assign issue_swap   = macro_low;
  assign issue_offset = row_q[1:0];
  assign issue_kind   = kind_q;
  assign issue_size   = log2w_q;
  assign issue_k      = k_q;

  assign engine_free = ~active_q | (grant & block_done);
  assign take_head   = head_valid & engine_free;

  always_ff @(posedge clk) begin
    if (rst) begin
      active_q <= 1'b0;
      half_q   <= 1'b0;
      full_q   <= 1'b0;
      log2w_q  <= '0;
      log2h_q  <= '0;
      kind_q   <= '0;
      row_q    <= '0;
      k_q      <= '0;
    end else if (take_head) begin
      active_q <= 1'b1;
      half_q   <= head_half;
      full_q   <= head_full;
      log2w_q  <= head_log2w;
      log2h_q  <= head_log2h;
      kind_q   <= head_trh;
      row_q    <= '0;
      k_q      <= '0;
    end else if (grant) begin
      if (block_done) begin
        active_q <= 1'b0;
      end
      if (column_last) begin
        k_q   <= '0;
        row_q <= row_q + {2'd0, slots};
      end else begin
        k_q <= k_q + 5'd1;
      end
    end
  end

  assign start       = take_head;
  assign active      = active_q;
  assign active_half = half_q;

  assign reads_done      = grant & block_done;
  assign reads_done_half = half_q;
  assign reads_done_full = full_q;

  // ==========================================================================
  // Residual beats
  // ==========================================================================

  logic accept;

  assign accept = rs_valid & rs_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_beats_q      <= '0;
      pending_block_last_q <= 1'b0;
      beats_left_q         <= '0;
      beat_q               <= '0;
      out_block_last_q     <= 1'b0;
    end else begin
      if (grant & column_last) begin
        pending_beats_q      <= 3'(({2'd0, slots_used} << log2w_q) >> 1);
        pending_block_last_q <= pass_last;
      end

      if (land_next) begin
        beats_left_q     <= pending_beats_q;
        beat_q           <= '0;
        out_block_last_q <= pending_block_last_q;
      end else if (accept) begin
        beats_left_q <= beats_left_q - 3'd1;
        beat_q       <= beat_q + 3'd1;
      end
    end
  end

  assign rs_valid = ~rst & (beats_left_q != 3'd0);
  assign rs_last  = out_block_last_q & (beats_left_q == 3'd1);

  always_comb begin
    rs_data = '0;
    for (int beat = 0; beat < BEATS; beat++) begin
      if (3'(beat) == beat_q) begin
        rs_data = result[8 * beat +: 8];
      end
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !land_next || (beats_left_q == 3'd0))
    else $error("itx_horizontal: residuals landed over a pass not yet sent");

endmodule
