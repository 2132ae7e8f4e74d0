// ============================================================================
// ipred_itx.sv
// Two-stage inverse transform of one sub-partition
// ============================================================================

module ipred_itx
  import ipred_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // Coefficients from the sequencer
  input  logic         tx_valid,
  output logic         tx_ready,
  input  logic [127:0] tx_data,
  input  logic         tx_first,
  input  logic [1:0]   tx_log2w,
  input  logic [1:0]   tx_log2h,
  input  logic [1:0]   tx_trh,
  input  logic [1:0]   tx_trv,

  // Residuals to reconstruction
  output logic         rs_valid,
  input  logic         rs_ready,
  output logic [127:0] rs_data,
  output logic         rs_last
);

  // ==========================================================================
  // Buffer regions
  // ==========================================================================

  // Each half of the transpose buffer has a coefficient region (addresses 0 to
  // 63 of its two macros) and a result region (64 to 127). A 32x32 block
  // takes both regions of one half for coefficients and both of the other
  // half for results.
  logic [1:0] coef_busy_q;
  logic [1:0] result_busy_q;

  logic       load_start;
  logic       load_start_half;
  logic       load_start_full;
  logic       load_done;
  logic       load_done_half;
  logic [1:0] load_done_log2w;
  logic [1:0] load_done_log2h;
  logic [1:0] load_done_trh;
  logic [1:0] load_done_trv;

  logic       vertical_start;
  logic       vertical_start_full;
  logic       vertical_start_half;
  logic       vertical_reads_done;
  logic       vertical_reads_done_half;
  logic       vertical_reads_done_full;
  logic       vertical_writes_done;

  logic       horizontal_start;
  logic       horizontal_active;
  logic       horizontal_active_half;
  logic       horizontal_reads_done;
  logic       horizontal_reads_done_half;
  logic       horizontal_reads_done_full;

  always_ff @(posedge clk) begin
    if (rst) begin
      coef_busy_q   <= '0;
      result_busy_q <= '0;
    end else begin
      logic [1:0] coef_busy;
      logic [1:0] result_busy;
      coef_busy   = coef_busy_q;
      result_busy = result_busy_q;

      // Releases
      if (vertical_reads_done) begin
        coef_busy[vertical_reads_done_half] = 1'b0;
        if (vertical_reads_done_full) begin
          result_busy[vertical_reads_done_half] = 1'b0;
        end
      end
      if (horizontal_reads_done) begin
        result_busy[horizontal_reads_done_half] = 1'b0;
        if (horizontal_reads_done_full) begin
          coef_busy[horizontal_reads_done_half] = 1'b0;
        end
      end

      // Claims
      if (load_start) begin
        coef_busy[load_start_half] = 1'b1;
        if (load_start_full) begin
          result_busy[load_start_half] = 1'b1;
        end
      end
      if (vertical_start) begin
        if (vertical_start_full) begin
          coef_busy[~vertical_start_half]   = 1'b1;
          result_busy[~vertical_start_half] = 1'b1;
        end else begin
          result_busy[vertical_start_half] = 1'b1;
        end
      end

      coef_busy_q   <= coef_busy;
      result_busy_q <= result_busy;
    end
  end

  // ==========================================================================
  // Loaded blocks waiting for the first stage
  // ==========================================================================

  typedef struct packed {
    logic       half;
    logic [1:0] log2w;
    logic [1:0] log2h;
    logic [1:0] trh;
    logic [1:0] trv;
  } loaded_t;

  logic [1:0]    loaded_valid_q;
  loaded_t [1:0] loaded_q;
  loaded_t       loaded_new;
  logic          full_waiting;

  assign loaded_new = '{load_done_half, load_done_log2w, load_done_log2h, load_done_trh, load_done_trv};

  always_ff @(posedge clk) begin
    if (rst) begin
      loaded_valid_q <= '0;
      loaded_q       <= '0;
    end else begin
      logic [1:0]    valid;
      loaded_t [1:0] entry;
      valid = loaded_valid_q;
      entry = loaded_q;
      if (vertical_start) begin
        valid    = {1'b0, valid[1]};
        entry[0] = entry[1];
      end
      if (load_done) begin
        if (valid[0]) begin
          valid[1] = 1'b1;
          entry[1] = loaded_new;
        end else begin
          valid[0] = 1'b1;
          entry[0] = loaded_new;
        end
      end
      loaded_valid_q <= valid;
      loaded_q       <= entry;
    end
  end

  always_comb begin
    full_waiting = 1'b0;
    for (int slot = 0; slot < 2; slot++) begin
      if (loaded_valid_q[slot] && loaded_q[slot].log2w == 2'd3 && loaded_q[slot].log2h == 2'd3) begin
        full_waiting = 1'b1;
      end
    end
  end

  // ==========================================================================
  // Blocks in the first stage or waiting for the second
  // ==========================================================================

  typedef struct packed {
    logic       half;
    logic       full;
    logic [1:0] log2w;
    logic [1:0] log2h;
    logic [1:0] trh;
  } staged_t;

  logic [1:0]    staged_valid_q;
  logic [1:0]    staged_ready_q;
  staged_t [1:0] staged_q;
  staged_t       staged_new;
  logic          oldest_result_half;

  assign staged_new = '{vertical_start_full ? ~loaded_q[0].half : loaded_q[0].half,
                        vertical_start_full, loaded_q[0].log2w, loaded_q[0].log2h,
                        loaded_q[0].trh};

  always_ff @(posedge clk) begin
    if (rst) begin
      staged_valid_q <= '0;
      staged_ready_q <= '0;
      staged_q       <= '0;
    end else begin
      logic [1:0]    valid;
      logic [1:0]    ready;
      staged_t [1:0] entry;
      valid = staged_valid_q;
      ready = staged_ready_q;
      entry = staged_q;

      // First stage finishes blocks in order
      if (vertical_writes_done) begin
        if (valid[0] && !ready[0]) begin
          ready[0] = 1'b1;
        end else begin
          ready[1] = 1'b1;
        end
      end
      if (horizontal_start) begin
        valid    = {1'b0, valid[1]};
        ready    = {1'b0, ready[1]};
        entry[0] = entry[1];
      end
      if (vertical_start) begin
        if (valid[0]) begin
          valid[1] = 1'b1;
          ready[1] = 1'b0;
          entry[1] = staged_new;
        end else begin
          valid[0] = 1'b1;
          ready[0] = 1'b0;
          entry[0] = staged_new;
        end
      end
      staged_valid_q <= valid;
      staged_ready_q <= ready;
      staged_q       <= entry;
    end
  end

  assign oldest_result_half = horizontal_active ? horizontal_active_half : staged_q[0].half;

  // ==========================================================================
  // Loader
  // ==========================================================================

  logic [1:0]   store_pending;
  logic         load_write;
  logic         load_half;
  logic [6:0]   load_addr;
  logic         load_swap;
  logic [127:0] load_data;

  itx_load u_load (
    .clk                (clk),
    .rst                (rst),
    .tx_valid           (tx_valid),
    .tx_ready           (tx_ready),
    .tx_data            (tx_data),
    .tx_first           (tx_first),
    .tx_log2w           (tx_log2w),
    .tx_log2h           (tx_log2h),
    .tx_trh             (tx_trh),
    .tx_trv             (tx_trv),
    .coef_busy          (coef_busy_q),
    .result_busy        (result_busy_q),
    .full_waiting       (full_waiting),
    .oldest_result_half (oldest_result_half),
    .store_pending      (store_pending),
    .start              (load_start),
    .start_half         (load_start_half),
    .start_full         (load_start_full),
    .done               (load_done),
    .done_half          (load_done_half),
    .done_log2w         (load_done_log2w),
    .done_log2h         (load_done_log2h),
    .done_trh           (load_done_trh),
    .done_trv           (load_done_trv),
    .load_write         (load_write),
    .load_half          (load_half),
    .load_addr          (load_addr),
    .load_swap          (load_swap),
    .load_data          (load_data)
  );

  // ==========================================================================
  // First stage
  // ==========================================================================

  logic                       vertical_issue_valid;
  logic                       vertical_issue_first;
  logic                       vertical_issue_last;
  logic                       vertical_issue_half;
  logic                       vertical_issue_swap;
  logic [1:0]                 vertical_issue_offset;
  logic [1:0]                 vertical_issue_kind;
  logic [1:0]                 vertical_issue_size;
  logic [4:0]                 vertical_issue_k;
  logic [ITX_MULTS-1:0][15:0] vertical_result;
  logic                       vertical_land_next;
  logic [5:1]                 vertical_last_in_flight;
  logic [1:0]                 read1_enable;
  logic                       read1_half;
  logic [1:0][6:0]            read1_addr;
  logic [1:0]                 store_enable;
  logic                       store_half;
  logic [1:0][6:0]            store_addr;
  logic [1:0][63:0]           store_data;
  logic [3:0][63:0]           read_data;

  itx_vertical u_vertical (
    .clk             (clk),
    .rst             (rst),
    .head_valid      (loaded_valid_q[0]),
    .head_half       (loaded_q[0].half),
    .head_log2w      (loaded_q[0].log2w),
    .head_log2h      (loaded_q[0].log2h),
    .head_trv        (loaded_q[0].trv),
    .coef_busy       (coef_busy_q),
    .result_busy     (result_busy_q),
    .start           (vertical_start),
    .start_full      (vertical_start_full),
    .start_half      (vertical_start_half),
    .reads_done      (vertical_reads_done),
    .reads_done_half (vertical_reads_done_half),
    .reads_done_full (vertical_reads_done_full),
    .writes_done     (vertical_writes_done),
    .issue_valid     (vertical_issue_valid),
    .issue_first     (vertical_issue_first),
    .issue_last      (vertical_issue_last),
    .issue_half      (vertical_issue_half),
    .issue_swap      (vertical_issue_swap),
    .issue_offset    (vertical_issue_offset),
    .issue_kind      (vertical_issue_kind),
    .issue_size      (vertical_issue_size),
    .issue_k         (vertical_issue_k),
    .result          (vertical_result),
    .land_next       (vertical_land_next),
    .last_in_flight  (vertical_last_in_flight),
    .read_enable     (read1_enable),
    .read_half       (read1_half),
    .read_addr       (read1_addr),
    .store_enable    (store_enable),
    .store_half      (store_half),
    .store_addr      (store_addr),
    .store_data      (store_data),
    .store_pending   (store_pending)
  );

  itx_lanes #(
    .SHIFT (7)
  ) u_vertical_lanes (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .issue_valid    (vertical_issue_valid),
    .issue_first    (vertical_issue_first),
    .issue_last     (vertical_issue_last),
    .issue_half     (vertical_issue_half),
    .issue_swap     (vertical_issue_swap),
    .issue_offset   (vertical_issue_offset),
    .issue_kind     (vertical_issue_kind),
    .issue_size     (vertical_issue_size),
    .issue_k        (vertical_issue_k),
    .read_data      (read_data),
    .result         (vertical_result),
    .land_next      (vertical_land_next),
    .last_in_flight (vertical_last_in_flight)
  );

  // ==========================================================================
  // Second stage
  // ==========================================================================

  logic                       horizontal_issue_valid;
  logic                       horizontal_issue_first;
  logic                       horizontal_issue_last;
  logic                       horizontal_issue_half;
  logic                       horizontal_issue_swap;
  logic [1:0]                 horizontal_issue_offset;
  logic [1:0]                 horizontal_issue_kind;
  logic [1:0]                 horizontal_issue_size;
  logic [4:0]                 horizontal_issue_k;
  logic [ITX_MULTS-1:0][15:0] horizontal_result;
  logic                       horizontal_land_next;
  logic [5:1]                 horizontal_last_in_flight;
  logic [1:0]                 load_block;
  logic [1:0]                 read2_enable;
  logic                       read2_half;
  logic [1:0][6:0]            read2_addr;

  assign load_block = {load_write & load_half, load_write & ~load_half};

  itx_horizontal u_horizontal (
    .clk             (clk),
    .rst             (rst),
    .head_valid      (staged_valid_q[0] & staged_ready_q[0]),
    .head_half       (staged_q[0].half),
    .head_full       (staged_q[0].full),
    .head_log2w      (staged_q[0].log2w),
    .head_log2h      (staged_q[0].log2h),
    .head_trh        (staged_q[0].trh),
    .start           (horizontal_start),
    .active          (horizontal_active),
    .active_half     (horizontal_active_half),
    .reads_done      (horizontal_reads_done),
    .reads_done_half (horizontal_reads_done_half),
    .reads_done_full (horizontal_reads_done_full),
    .issue_valid     (horizontal_issue_valid),
    .issue_first     (horizontal_issue_first),
    .issue_last      (horizontal_issue_last),
    .issue_half      (horizontal_issue_half),
    .issue_swap      (horizontal_issue_swap),
    .issue_offset    (horizontal_issue_offset),
    .issue_kind      (horizontal_issue_kind),
    .issue_size      (horizontal_issue_size),
    .issue_k         (horizontal_issue_k),
    .result          (horizontal_result),
    .land_next       (horizontal_land_next),
    .last_in_flight  (horizontal_last_in_flight),
    .load_block      (load_block),
    .read_enable     (read2_enable),
    .read_half       (read2_half),
    .read_addr       (read2_addr),
    .rs_valid        (rs_valid),
    .rs_ready        (rs_ready),
    .rs_data         (rs_data),
    .rs_last         (rs_last)
  );

  itx_lanes #(
    .SHIFT (10)
  ) u_horizontal_lanes (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .issue_valid    (horizontal_issue_valid),
    .issue_first    (horizontal_issue_first),
    .issue_last     (horizontal_issue_last),
    .issue_half     (horizontal_issue_half),
    .issue_swap     (horizontal_issue_swap),
    .issue_offset   (horizontal_issue_offset),
    .issue_kind     (horizontal_issue_kind),
    .issue_size     (horizontal_issue_size),
    .issue_k        (horizontal_issue_k),
    .read_data      (read_data),
    .result         (horizontal_result),
    .land_next      (horizontal_land_next),
    .last_in_flight (horizontal_last_in_flight)
  );

  // ==========================================================================
  // Transpose buffer
  // ==========================================================================

  logic [3:0]       macro_ce;
  logic [3:0]       macro_we;
  logic [3:0][6:0]  macro_addr;
  logic [3:0][63:0] macro_wdata;
  logic [3:0][63:0] macro_rdata;

  itx_ports u_ports (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .load_write   (load_write),
    .load_half    (load_half),
    .load_addr    (load_addr),
    .load_swap    (load_swap),
    .load_data    (load_data),
    .store_enable (store_enable),
    .store_half   (store_half),
    .store_addr   (store_addr),
    .store_data   (store_data),
    .read1_enable (read1_enable),
    .read1_half   (read1_half),
    .read1_addr   (read1_addr),
    .read2_enable (read2_enable),
    .read2_half   (read2_half),
    .read2_addr   (read2_addr),
    .macro_ce     (macro_ce),
    .macro_we     (macro_we),
    .macro_addr   (macro_addr),
    .macro_wdata  (macro_wdata),
    .macro_rdata  (macro_rdata),
    .read_data    (read_data)
  );

  sram_128x64 u_xpose [3:0] (
    .clk   (clk),
    .ce    (macro_ce),
    .we    (macro_we),
    .addr  (macro_addr),
    .wdata (macro_wdata),
    .rdata (macro_rdata)
  );

endmodule
