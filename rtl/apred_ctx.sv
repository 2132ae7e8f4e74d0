// ============================================================================
// apred_ctx.sv
// Availability of the reference groups of the next SP
// ============================================================================

module apred_ctx
  import ipred_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // Descriptor accepted by the loader
  input  logic         accept,
  input  sp_desc_t     desc,

  // Row groups at x / 4 = x4 - 1 + g and column groups at block row
  // y4 - 1 + q of the accepted SP
  output logic [17:0]  avail_row,
  output logic [17:0]  avail_col,
  output logic         left_half,
  output logic         ux_lsb
);

  // ==========================================================================
  // Unit context
  // ==========================================================================

  // Blocks reconstructed by earlier SPs of the unit, and the column-15
  // blocks that the previous unit reconstructed
  logic [15:0][15:0] done_map;
  logic [15:0]       left_done;
  logic [15:0]       next_left_done;
  logic              flag_above_left;
  logic              flag_above;
  logic              flag_above_right;
  logic              flag_left;

  logic [15:0][15:0] map_now;
  logic [15:0]       left_now;
  logic              above_left_now;
  logic              above_now;
  logic              above_right_now;
  logic              left_flag_now;

  assign map_now         = desc.unit_first ? '0 : done_map;
  assign left_now        = desc.unit_first ? next_left_done : left_done;
  assign above_left_now  = desc.unit_first ? desc.av_above_left : flag_above_left;
  assign above_now       = desc.unit_first ? desc.av_above : flag_above;
  assign above_right_now = desc.unit_first ? desc.av_above_right : flag_above_right;
  assign left_flag_now   = desc.unit_first ? desc.av_left : flag_left;

  // Blocks of the accepted SP
  logic [4:0]        width4;
  logic [4:0]        height4;
  logic [15:0][15:0] covered;
  logic [15:0]       covered_right;

  assign width4  = 5'd1 << desc.log2w;
  assign height4 = 5'd1 << desc.log2h;

  always_comb begin
    for (int r = 0; r < 16; r++) begin
      for (int c = 0; c < 16; c++) begin
        covered[r][c] = (5'(c) >= {1'b0, desc.x4}) && (5'(c) < {1'b0, desc.x4} + width4)
                     && (5'(r) >= {1'b0, desc.y4}) && (5'(r) < {1'b0, desc.y4} + height4);
      end
      covered_right[r] = covered[r][15];
    end
  end

  logic ctx_clk;

  clock_gate u_ctx_cg (
    .clk     (clk),
    .en      (accept || rst),
    .test_en (scan_en),
    .gclk    (ctx_clk)
  );

  always_ff @(posedge ctx_clk) begin
    if (rst) begin
      done_map         <= '0;
      left_done        <= '0;
      next_left_done   <= '0;
      flag_above_left  <= 1'b0;
      flag_above       <= 1'b0;
      flag_above_right <= 1'b0;
      flag_left        <= 1'b0;
      left_half        <= 1'b0;
      ux_lsb           <= 1'b0;
    end else begin
      done_map         <= map_now | covered;
      left_done        <= left_now;
      next_left_done   <= (desc.unit_first ? '0 : next_left_done) | covered_right;
      flag_above_left  <= above_left_now;
      flag_above       <= above_now;
      flag_above_right <= above_right_now;
      flag_left        <= left_flag_now;
      if (desc.unit_first) begin
        left_half <= !left_half;
        ux_lsb    <= desc.ux_lsb;
      end
    end
  end

  logic unused_desc;
  assign unused_desc = ^{desc.modes, desc.cu_last, desc.unit_last};

  // ==========================================================================
  // Group availability
  // ==========================================================================

  logic [15:0] map_row;
  logic [15:0] map_column;

  assign map_row = map_now[4'(desc.y4 - 4'd1)];

  always_comb begin
    for (int r = 0; r < 16; r++) begin
      map_column[r] = map_now[r][4'(desc.x4 - 4'd1)];
    end
  end

  logic [17:0] row_now;
  logic [17:0] col_now;

  always_comb begin
    for (int g = 0; g < 18; g++) begin
      logic signed [6:0] x4;
      x4 = $signed({3'b000, desc.x4}) - 7'sd1 + 7'(g);
      if (desc.y4 == 4'd0) begin
        if (x4 < 0) begin
          row_now[g] = above_left_now;
        end else if (x4 < 7'sd16) begin
          row_now[g] = above_now;
        end else begin
          row_now[g] = above_right_now;
        end
      end else if (x4 < 0) begin
        row_now[g] = left_flag_now && left_now[4'(desc.y4 - 4'd1)];
      end else if (x4 < 7'sd16) begin
        row_now[g] = map_row[x4[3:0]];
      end else begin
        row_now[g] = 1'b0;
      end
    end

    for (int q = 0; q < 18; q++) begin
      logic signed [6:0] y4;
      y4 = $signed({3'b000, desc.y4}) - 7'sd1 + 7'(q);
      if (y4 < 0) begin
        col_now[q] = (desc.x4 == 4'd0) ? above_left_now : above_now;
      end else if (y4 >= 7'sd16) begin
        col_now[q] = 1'b0;
      end else if (desc.x4 == 4'd0) begin
        col_now[q] = left_flag_now && left_now[y4[3:0]];
      end else begin
        col_now[q] = map_column[y4[3:0]];
      end
    end
  end

  always_ff @(posedge ctx_clk) begin
    if (rst) begin
      avail_row <= '0;
      avail_col <= '0;
    end else begin
      avail_row <= row_now;
      avail_col <= col_now;
    end
  end

endmodule
