// ============================================================================
// itx_load.sv
// Coefficient beats into the transpose buffer
// ============================================================================

module itx_load (
  input  logic         clk,
  input  logic         rst,

  // Coefficients from the sequencer
  input  logic         tx_valid,
  output logic         tx_ready,
  input  logic [127:0] tx_data,
  input  logic         tx_first,
  input  logic [1:0]   tx_log2w,
  input  logic [1:0]   tx_log2h,
  input  logic [1:0]   tx_trh,
  input  logic [1:0]   tx_trv,

  // Buffer state
  input  logic [1:0]   coef_busy,
  input  logic [1:0]   result_busy,
  input  logic         full_waiting,
  input  logic         oldest_result_half,
  input  logic [1:0]   store_pending,

  // Region claims
  output logic         start,
  output logic         start_half,
  output logic         start_full,

  // Loaded sub-partition
  output logic         done,
  output logic         done_half,
  output logic [1:0]   done_log2w,
  output logic [1:0]   done_log2h,
  output logic [1:0]   done_trh,
  output logic [1:0]   done_trv,

  // Buffer write
  output logic         load_write,
  output logic         load_half,
  output logic [6:0]   load_addr,
  output logic         load_swap,
  output logic [127:0] load_data
);

  logic       active_q;
  logic       half_q;
  logic [6:0] beat_q;
  logic [1:0] log2w_q;
  logic [1:0] log2h_q;
  logic [1:0] trh_q;
  logic [1:0] trv_q;

  // ==========================================================================
  // Half choice
  // ==========================================================================

  // A 32x32 block fills a whole half. Any other block takes the coefficient
  // region of a half, preferring one whose result region is free or frees
  // first. No block starts while a 32x32 block waits for its result half,
  // because it would take the region that the 32x32 block needs.
  logic       full;
  logic [1:0] candidate;
  logic       pick;
  logic       start_ok;

  assign full = (tx_log2w == 2'd3) && (tx_log2h == 2'd3);

  always_comb begin
    for (int half = 0; half < 2; half++) begin
      candidate[half] = ~coef_busy[half] & (~full | ~result_busy[half]);
    end
    if (candidate == 2'b11) begin
      if (result_busy[0] != result_busy[1]) begin
        pick = result_busy[0];
      end else begin
        pick = result_busy[0] & oldest_result_half;
      end
    end else begin
      pick = candidate[1];
    end
  end

  assign start_ok = (candidate != 2'b00) & ~full_waiting & ~store_pending[pick];

  // ==========================================================================
  // Beats
  // ==========================================================================

  logic       accept;
  logic [6:0] beat;
  logic [1:0] log2w;
  logic [1:0] log2h;
  logic [6:0] last_beat;

  assign tx_ready = ~rst & (active_q ? ~store_pending[half_q] : start_ok);
  assign accept   = tx_valid & tx_ready;
  assign beat     = active_q ? beat_q : 7'd0;
  assign log2w    = active_q ? log2w_q : tx_log2w;
  assign log2h    = active_q ? log2h_q : tx_log2h;

  // Beats = W * H / 8
  assign last_beat = 7'((8'd2 << ({1'b0, log2w} + {1'b0, log2h})) - 8'd1);

  always_ff @(posedge clk) begin
    if (rst) begin
      active_q <= 1'b0;
      half_q   <= 1'b0;
      beat_q   <= '0;
      log2w_q  <= '0;
      log2h_q  <= '0;
      trh_q    <= '0;
      trv_q    <= '0;
    end else if (accept) begin
      if (!active_q) begin
        half_q  <= pick;
        log2w_q <= tx_log2w;
        log2h_q <= tx_log2h;
        trh_q   <= tx_trh;
        trv_q   <= tx_trv;
      end
      active_q <= (beat != last_beat);
      beat_q   <= beat + 7'd1;
    end
  end

  assign start      = accept & ~active_q;
  assign start_half = pick;
  assign start_full = full;

  assign done       = accept & (beat == last_beat);
  assign done_half  = active_q ? half_q : pick;
  assign done_log2w = log2w;
  assign done_log2h = log2h;
  assign done_trh   = active_q ? trh_q : tx_trh;
  assign done_trv   = active_q ? trv_q : tx_trv;

  // ==========================================================================
  // Buffer write
  // ==========================================================================

  // Word w of the block lies in macro (w mod W/4 + row) mod 2 at address
  // w / 2, so a row segment and its neighbour row sit in opposite macros
  assign load_write = accept;
  assign load_half  = active_q ? half_q : pick;
  assign load_addr  = beat;
  assign load_data  = tx_data;

  always_comb begin
    unique case (log2w)
      2'd0:    load_swap = 1'b0;
      2'd1:    load_swap = beat[0];
      2'd2:    load_swap = beat[1];
      default: load_swap = beat[2];
    endcase
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !(tx_valid && tx_ready) || (tx_first == !active_q))
    else $error("itx_load: tx_first out of place");

endmodule
