// ============================================================================
// itx_vertical.sv
// First-stage pass sequence and result write-back
// ============================================================================

module itx_vertical
  import ipred_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,

  // Next loaded sub-partition
  input  logic                       head_valid,
  input  logic                       head_half,
  input  logic [1:0]                 head_log2w,
  input  logic [1:0]                 head_log2h,
  input  logic [1:0]                 head_trv,
  input  logic [1:0]                 coef_busy,
  input  logic [1:0]                 result_busy,
  output logic                       start,
  output logic                       start_full,
  output logic                       start_half,

  // Coefficient region read out
  output logic                       reads_done,
  output logic                       reads_done_half,
  output logic                       reads_done_full,

  // Results of the sub-partition written
  output logic                       writes_done,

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

  // Buffer reads
  output logic [1:0]                 read_enable,
  output logic                       read_half,
  output logic [1:0][6:0]            read_addr,

  // Buffer writes
  output logic [1:0]                 store_enable,
  output logic                       store_half,
  output logic [1:0][6:0]            store_addr,
  output logic [1:0][63:0]           store_data,
  output logic [1:0]                 store_pending
);

  localparam int WORDS = ITX_MULTS / 4;

  // Columns a pass: lanes / N, at most 8 for the two read words, at most W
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
  logic [5:0] column_q;
  logic [4:0] k_q;

  logic       head_full;
  logic       head_ready;
  logic       engine_free;
  logic       take_head;
  logic       grant;
  logic       block_last;

  assign head_full = (head_log2w == 2'd3) && (head_log2h == 2'd3);

  // A 32x32 block writes its results into the whole other half
  assign head_ready = head_valid & (head_full ? ~coef_busy[~head_half] & ~result_busy[~head_half]
                                               : ~result_busy[head_half]);

  // ==========================================================================
  // Read request
  // ==========================================================================

  logic [3:0] slots;
  logic [5:0] width;
  logic [5:0] columns_left;
  logic [3:0] slots_used;
  logic [7:0] word_low;
  logic       second_word;
  logic       macro_low;
  logic       pass_last;
  logic       row_last;
  logic       block_done;
  logic [1:0] read_need;

  always_comb begin
    slots        = pass_slots(log2h_q, log2w_q);
    width        = 6'd4 << log2w_q;
    columns_left = width - column_q;
    slots_used   = (columns_left < {2'd0, slots}) ? columns_left[3:0] : slots;
    word_low     = ({3'd0, k_q} << log2w_q) + {4'd0, column_q[5:2]};
    second_word  = ({3'd0, column_q[1:0]} + {1'd0, slots_used}) > 5'd4;
    macro_low    = column_q[2] ^ k_q[0];
    row_last     = k_q == 5'((6'd4 << log2h_q) - 6'd1);
    pass_last    = columns_left <= {2'd0, slots};
    block_done   = row_last & pass_last;
    read_need    = 2'b00;
    read_need[macro_low]  = active_q;
    read_need[~macro_low] = active_q & second_word;
  end

  assign read_half   = half_q;
  assign read_enable = grant ? read_need : 2'b00;

  always_comb begin
    read_addr             = '0;
    read_addr[macro_low]  = word_low[7:1];
    read_addr[~macro_low] = 7'((word_low + 8'd1) >> 1);
  end

  assign issue_valid  = grant;
  assign issue_first  = k_q == 5'd0;
  assign issue_last   = row_last;
  assign issue_half   = half_q;
  assign issue_swap   = macro_low;
  assign issue_offset = column_q[1:0];
  assign issue_kind   = kind_q;
  assign issue_size   = log2h_q;
  assign issue_k      = k_q;

  assign engine_free = ~active_q | (grant & block_done);
  assign take_head   = head_ready & engine_free;

  always_ff @(posedge clk) begin
    if (rst) begin
      active_q <= 1'b0;
      half_q   <= 1'b0;
      full_q   <= 1'b0;
      log2w_q  <= '0;
      log2h_q  <= '0;
      kind_q   <= '0;
      column_q <= '0;
      k_q      <= '0;
    end else if (take_head) begin
      active_q <= 1'b1;
      half_q   <= head_half;
      full_q   <= head_full;
      log2w_q  <= head_log2w;
      log2h_q  <= head_log2h;
      kind_q   <= head_trv;
      column_q <= '0;
      k_q      <= '0;
    end else if (grant) begin
      if (block_done) begin
        active_q <= 1'b0;
      end
      if (row_last) begin
        k_q      <= '0;
        column_q <= column_q + {2'd0, slots};
      end else begin
        k_q <= k_q + 5'd1;
      end
    end
  end

  assign start      = take_head;
  assign start_full = head_full;
  assign start_half = head_half;

  assign reads_done      = grant & block_done;
  assign reads_done_half = half_q;
  assign reads_done_full = full_q;

  // ==========================================================================
  // Pass waiting to land
  // ==========================================================================

  // One pass at most is in flight after its last read, so one register holds
  // where its results go
  logic       pending_valid_q;
  logic       pending_half_q;
  logic       pending_full_q;
  logic [7:0] pending_first_word_q;
  logic [3:0] pending_words_q;
  logic       pending_block_last_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_valid_q      <= 1'b0;
      pending_half_q       <= 1'b0;
      pending_full_q       <= 1'b0;
      pending_first_word_q <= '0;
      pending_words_q      <= '0;
      pending_block_last_q <= 1'b0;
    end else if (grant & row_last) begin
      pending_valid_q      <= 1'b1;
      pending_half_q       <= full_q ? ~half_q : half_q;
      pending_full_q       <= full_q;
      pending_first_word_q <= 8'({2'd0, column_q} << log2h_q);
      pending_words_q      <= 4'({2'd0, slots_used} << log2h_q);
      pending_block_last_q <= pass_last;
    end else if (land_next) begin
      pending_valid_q <= 1'b0;
    end
  end

  // ==========================================================================
  // Result write-back
  // ==========================================================================

  // Results of a pass are words 4t to 4t+3 of the lanes: column by column,
  // four rows a word. Word j of the result region lies in macro j mod 2 at
  // address j / 2, so even words go to macro 0 and odd words to macro 1.
  logic       job_valid_q;
  logic       job_half_q;
  logic       job_full_q;
  logic [7:0] job_first_word_q;
  logic [3:0] job_words_q;
  logic       job_block_last_q;
  logic [3:0] even_q;
  logic [3:0] odd_q;

  logic [1:0] has_word;
  logic [3:0] remaining_even;
  logic [3:0] remaining_odd;
  logic [1:0] take;
  logic       same_half;
  logic [3:0] available;
  logic       yield_ok;
  logic       job_finishing;

  always_comb begin
    has_word[0]    = job_valid_q & (even_q < job_words_q);
    has_word[1]    = job_valid_q & (odd_q < job_words_q);
    remaining_even = has_word[0] ? 4'((job_words_q - even_q + 4'd1) >> 1) : 4'd0;
    remaining_odd  = has_word[1] ? 4'((job_words_q - odd_q + 4'd1) >> 1) : 4'd0;

    // Cycles left before the next pass lands and overwrites the results
    available = 4'd7;
    if (active_q & row_last) begin
      available = 4'd6;
    end
    for (int stage = 1; stage <= 5; stage++) begin
      if (last_in_flight[stage] && (4'(6 - stage) < available)) begin
        available = 4'(6 - stage);
      end
    end

    // The writer gives its macros to a read of the same half only while it can
    // still finish in time. A last read may issue only with no other pass in
    // flight and with at most five words left on each macro, so the results
    // are written before that read lands.
    same_half = active_q & job_valid_q & (job_half_q == half_q);
    yield_ok  = same_half
              & (~(read_need[0] & has_word[0]) | (remaining_even < available))
              & (~(read_need[1] & has_word[1]) | (remaining_odd < available));
    take[0]   = has_word[0] & ~(yield_ok & read_need[0]);
    take[1]   = has_word[1] & ~(yield_ok & read_need[1]);

    block_last = row_last
               & ((last_in_flight != 5'd0)
                 | ((remaining_even - {3'd0, take[0]}) > 4'd5)
                 | ((remaining_odd - {3'd0, take[1]}) > 4'd5));
    grant = active_q
          & ~(same_half & |(read_need & take))
          & ~block_last;
  end

  assign store_enable = take;
  assign store_half   = job_half_q;

  always_comb begin
    store_addr[0] = (job_full_q ? 7'd0 : 7'd64) + 7'((job_first_word_q + {4'd0, even_q}) >> 1);
    store_addr[1] = (job_full_q ? 7'd0 : 7'd64) + 7'((job_first_word_q + {4'd0, odd_q}) >> 1);
    store_data[0] = '0;
    store_data[1] = '0;
    for (int word = 0; word < WORDS; word++) begin
      if (4'(word) == even_q) begin
        store_data[0] = result[4 * word +: 4];
      end
      if (4'(word) == odd_q) begin
        store_data[1] = result[4 * word +: 4];
      end
    end
  end

  assign job_finishing = job_valid_q
                       & ((even_q + {3'd0, take[0]} + {3'd0, take[0]}) >= job_words_q)
                       & ((odd_q + {3'd0, take[1]} + {3'd0, take[1]}) >= job_words_q);

  always_ff @(posedge clk) begin
    if (rst) begin
      job_valid_q      <= 1'b0;
      job_half_q       <= 1'b0;
      job_full_q       <= 1'b0;
      job_first_word_q <= '0;
      job_words_q      <= '0;
      job_block_last_q <= 1'b0;
      even_q           <= 4'd0;
      odd_q            <= 4'd1;
    end else if (land_next) begin
      job_valid_q      <= pending_valid_q;
      job_half_q       <= pending_half_q;
      job_full_q       <= pending_full_q;
      job_first_word_q <= pending_first_word_q;
      job_words_q      <= pending_words_q;
      job_block_last_q <= pending_block_last_q;
      even_q           <= 4'd0;
      odd_q            <= 4'd1;
    end else begin
      if (job_finishing) begin
        job_valid_q <= 1'b0;
      end
      if (take[0]) begin
        even_q <= even_q + 4'd2;
      end
      if (take[1]) begin
        odd_q <= odd_q + 4'd2;
      end
    end
  end

  assign writes_done = job_finishing & job_block_last_q;

  always_comb begin
    store_pending = 2'b00;
    store_pending[job_half_q] = has_word[0] | has_word[1];
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !land_next || !(has_word[0] || has_word[1]) || job_finishing)
    else $error("itx_vertical: results landed before the previous pass was written");

  assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !land_next || pending_valid_q)
    else $error("itx_vertical: pass landed without a destination");

endmodule
