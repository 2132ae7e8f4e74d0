// ============================================================================
// ipred_recon.sv
// Residual buffer, clipped adders and reconstruction banks
// ============================================================================

module ipred_recon
  import ipred_pkg::*;
#(
  localparam int SEGS = LANES / 4
)
(
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       scan_en,

  // Residuals from the transform
  input  logic                       rs_valid,
  output logic                       rs_ready,
  input  logic [127:0]               rs_data,
  input  logic                       rs_last,

  // Residual credits to the predictor
  output logic [5:0]                 rs_segs,
  input  logic [1:0]                 pr_claim,

  // Predicted groups
  input  logic                       pr_valid,
  input  logic                       pr_first,
  input  logic                       pr_last,
  input  sp_desc_t                   pr_desc,
  input  logic [SEGS-1:0]            pr_seg_valid,
  input  logic [SEGS-1:0][3:0]       pr_seg_x4,
  input  logic [SEGS-1:0][5:0]       pr_seg_y,
  input  logic [LANES-1:0][9:0]      pr_sample,

  // Reconstructed groups, as written to the banks
  output logic                       rc_valid,
  output logic [SEGS-1:0]            rc_seg_valid,
  output logic [SEGS-1:0][3:0]       rc_seg_x4,
  output logic [SEGS-1:0][5:0]       rc_seg_y,
  output logic [LANES-1:0][9:0]      rc_sample,

  // SP done
  output logic                       done_valid,
  output sp_desc_t                   done_desc,

  // Bank reads of the sequencer
  input  logic                       bk_rd_valid,
  output logic                       bk_rd_ready,
  input  logic [3:0]                 bk_rd_x4,
  input  logic [5:0]                 bk_rd_y,
  output logic                       bk_rsp_valid,
  output logic [39:0]                bk_rsp_data,

  // Bank reads of the reference loader, one per bank
  input  logic [3:0]                 rf_rd_valid,
  input  logic [3:0][7:0]            rf_rd_addr,
  output logic [3:0]                 rf_rd_grant,
  output logic [3:0]                 rf_rsp_valid,
  output logic [3:0][39:0]           rf_rsp_data
);

  // ==========================================================================
  // Residual buffer
  // ==========================================================================

  logic [1:0]                 take;
  logic [SEGS-1:0][3:0][10:0] residual;

  always_comb begin
    take = '0;
    for (int s = 0; s < SEGS; s++) begin
      if (pr_valid && pr_seg_valid[s]) begin
        take = take + 2'd1;
      end
    end
  end

  recon_resbuf #(
    .SEGS (SEGS)
  ) u_resbuf (
    .clk      (clk),
    .rst      (rst),
    .scan_en  (scan_en),
    .rs_valid (rs_valid),
    .rs_ready (rs_ready),
    .rs_data  (rs_data),
    .rs_segs  (rs_segs),
    .claim    (pr_claim),
    .take     (take),
    .residual (residual)
  );

  // ==========================================================================
  // Clipped adders
  // ==========================================================================

  logic [LANES-1:0][9:0] sum;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_add
    logic signed [11:0] total;

    assign total = $signed({2'b00, pr_sample[lane]}) + $signed({residual[lane / 4][lane % 4][10], residual[lane / 4][lane % 4]});

    always_comb begin
      if (total < 0) begin
        sum[lane] = 10'd0;
      end else if (total > 12'sd1023) begin
        sum[lane] = 10'd1023;
      end else begin
        sum[lane] = total[9:0];
      end
    end
  end

  logic                  a_valid;
  logic                  a_last;
  logic [SEGS-1:0]       a_seg_valid;
  logic [SEGS-1:0][3:0]  a_seg_x4;
  logic [SEGS-1:0][5:0]  a_seg_y;
  logic [LANES-1:0][9:0] slice_rec_q;
  sp_desc_t              a_desc;
  logic                  a_clk;
  logic                  a_desc_clk;

  clock_gate u_a_cg (
    .clk     (clk),
    .en      (pr_valid),
    .test_en (scan_en),
    .gclk    (a_clk)
  );

  always_ff @(posedge a_clk) begin
    a_seg_x4    <= pr_seg_x4;
    a_seg_y     <= pr_seg_y;
    slice_rec_q <= sum;
  end

  clock_gate u_a_desc_cg (
    .clk     (clk),
    .en      ((pr_valid && pr_first) || rst),
    .test_en (scan_en),
    .gclk    (a_desc_clk)
  );

  always_ff @(posedge a_desc_clk) begin
    if (rst) begin
      a_desc <= '0;
    end else begin
      a_desc <= pr_desc;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      a_valid     <= 1'b0;
      a_last      <= 1'b0;
      a_seg_valid <= '0;
    end else begin
      a_valid     <= pr_valid;
      a_last      <= pr_valid && pr_last;
      a_seg_valid <= pr_valid ? pr_seg_valid : '0;
    end
  end

  assign rc_valid     = a_valid;
  assign rc_seg_valid = a_seg_valid;
  assign rc_seg_x4    = a_seg_x4;
  assign rc_seg_y     = a_seg_y;
  assign rc_sample    = slice_rec_q;

  // ==========================================================================
  // Bank requests
  // ==========================================================================

  // Bank (x / 4 + y) mod 4, address 4 y + x / 16. Writes win, then the
  // reference loader, then the sequencer.
  logic [3:0]            write_hit;
  logic [3:0][7:0]       write_addr;
  logic [3:0][63:0]      write_data;
  logic [1:0]            seq_bank;
  logic [3:0]            seq_take;
  logic [3:0]            ref_take;

  always_comb begin
    write_hit  = '0;
    write_addr = '0;
    write_data = '0;
    for (int s = 0; s < SEGS; s++) begin
      if (a_seg_valid[s]) begin
        write_hit[a_seg_x4[s][1:0] + a_seg_y[s][1:0]]  = 1'b1;
        write_addr[a_seg_x4[s][1:0] + a_seg_y[s][1:0]] = {a_seg_y[s], a_seg_x4[s][3:2]};
        for (int i = 0; i < 4; i++) begin
          write_data[a_seg_x4[s][1:0] + a_seg_y[s][1:0]][16 * i +: 16] = {6'd0, slice_rec_q[4 * s + i]};
        end
      end
    end
  end

  assign seq_bank    = bk_rd_x4[1:0] + bk_rd_y[1:0];
  assign rf_rd_grant = ~write_hit;
  assign ref_take    = rf_rd_valid & ~write_hit;
  assign bk_rd_ready = bk_rd_valid && !write_hit[seq_bank] && !rf_rd_valid[seq_bank];

  always_comb begin
    seq_take = '0;
    seq_take[seq_bank] = bk_rd_valid && bk_rd_ready;
  end

  // ==========================================================================
  // Banks
  // ==========================================================================

  logic [3:0]        bank_ce;
  logic [3:0]        bank_we;
  logic [3:0][7:0]   bank_addr;
  logic [3:0][63:0]  bank_wdata;
  logic [3:0][63:0]  bank_rdata;
  logic [3:0][63:0]  rdata_q;
  logic [3:0]        seq_pending;
  logic [3:0]        ref_pending;
  logic [3:0]        seq_read;
  logic [3:0]        ref_read;
  logic [3:0]        seq_out;
  logic [3:0]        ref_out;

  for (genvar b = 0; b < 4; b++) begin : g_bank_in
    logic        data_clk;
    logic [63:0] wdata_q;

    clock_gate u_cg (
      .clk     (clk),
      .en      (write_hit[b]),
      .test_en (scan_en),
      .gclk    (data_clk)
    );

    always_ff @(posedge data_clk) begin
      wdata_q <= write_data[b];
    end

    assign bank_wdata[b] = wdata_q;

    always_ff @(posedge clk) begin
      if (rst) begin
        bank_ce[b]   <= 1'b0;
        bank_we[b]   <= 1'b0;
        bank_addr[b] <= '0;
      end else begin
        bank_ce[b] <= write_hit[b] || ref_take[b] || seq_take[b];
        bank_we[b] <= write_hit[b];
        if (write_hit[b]) begin
          bank_addr[b] <= write_addr[b];
        end else if (ref_take[b]) begin
          bank_addr[b] <= rf_rd_addr[b];
        end else if (seq_take[b]) begin
          bank_addr[b] <= {bk_rd_y, bk_rd_x4[3:2]};
        end
      end
    end
  end

  sram_256x64 u_rbank [3:0] (
    .clk   (clk),
    .ce    (bank_ce),
    .we    (bank_we),
    .addr  (bank_addr),
    .wdata (bank_wdata),
    .rdata (bank_rdata)
  );

  // Read data is registered two cycles after the request is taken
  always_ff @(posedge clk) begin
    if (rst) begin
      seq_pending <= '0;
      ref_pending <= '0;
      seq_read    <= '0;
      ref_read    <= '0;
      seq_out     <= '0;
      ref_out     <= '0;
    end else begin
      seq_pending <= seq_take;
      ref_pending <= ref_take;
      seq_read    <= seq_pending;
      ref_read    <= ref_pending;
      seq_out     <= seq_read;
      ref_out     <= ref_read;
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_bank_out
    logic        out_clk;
    logic [63:0] out_q;

    clock_gate u_cg (
      .clk     (clk),
      .en      (seq_read[b] || ref_read[b]),
      .test_en (scan_en),
      .gclk    (out_clk)
    );

    always_ff @(posedge out_clk) begin
      out_q <= bank_rdata[b];
    end

    assign rdata_q[b] = out_q;

    for (genvar i = 0; i < 4; i++) begin : g_sample
      assign rf_rsp_data[b][10 * i +: 10] = rdata_q[b][16 * i +: 10];
    end
  end

  assign rf_rsp_valid = ref_out;
  assign bk_rsp_valid = |seq_out;

  always_comb begin
    bk_rsp_data = '0;
    for (int b = 0; b < 4; b++) begin
      if (seq_out[b]) begin
        bk_rsp_data = rf_rsp_data[b];
      end
    end
  end

  // ==========================================================================
  // SP done
  // ==========================================================================

  // The last group is written by the macros in the cycle of the pulse
  always_ff @(posedge clk) begin
    if (rst) begin
      done_valid <= 1'b0;
      done_desc  <= '0;
    end else begin
      done_valid <= a_valid && a_last;
      if (a_valid && a_last) begin
        done_desc <= a_desc;
      end
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // At most one access per bank per cycle, and the segments of one group
  // in different banks
  for (genvar b = 0; b < 4; b++) begin : g_one_access
    assert property (@(posedge clk) disable iff (rst !== 1'b0)
      !((write_hit[b] && ref_take[b]) || (write_hit[b] && seq_take[b]) || (ref_take[b] && seq_take[b])));
  end

  for (genvar s = 0; s < SEGS; s++) begin : g_distinct
    for (genvar t = s + 1; t < SEGS; t++) begin : g_pair
      assert property (@(posedge clk) disable iff (rst !== 1'b0)
        !(pr_valid && pr_seg_valid[s] && pr_seg_valid[t]
          && ((pr_seg_x4[s][1:0] + pr_seg_y[s][1:0]) == (pr_seg_x4[t][1:0] + pr_seg_y[t][1:0]))));
    end
  end


  // SP ends in the residual stream follow from the descriptors
  logic unused_rs_last;
  assign unused_rs_last = rs_last;

endmodule
