// ============================================================================
// itx_matrix.sv
// Transform matrix rows from the standard's tables
// ============================================================================

module itx_matrix
  import ipred_pkg::*;
(
  input  logic [1:0]       kind,
  input  logic [1:0]       size,
  input  logic [4:0]       k,
  output logic [31:0][7:0] row
);

  // ==========================================================================
  // Base tables
  // ==========================================================================

  localparam int DCT2_BASE [33] = '{
    64, 90, 90, 90, 89, 88, 87, 85, 83, 82, 80, 78, 75, 73, 70, 67,
    64, 61, 57, 54, 50, 46, 43, 38, 36, 31, 25, 22, 18, 13,  9,  4,
     0
  };

  localparam int DST7_BASE_4  [4]  = '{29, 55, 74, 84};
  localparam int DST7_BASE_8  [8]  = '{17, 32, 46, 60, 71, 78, 85, 86};
  localparam int DST7_BASE_16 [16] = '{
     8, 17, 25, 33, 40, 48, 55, 62, 68, 73, 77, 81, 85, 87, 88, 88
  };
  localparam int DST7_BASE_32 [32] = '{
     4,  9, 13, 17, 21, 26, 30, 34, 38, 42, 46, 50, 53, 56, 60, 63,
    66, 68, 72, 74, 77, 78, 80, 82, 84, 85, 86, 87, 88, 89, 90, 90
  };

  // ==========================================================================
  // Matrix entries
  // ==========================================================================

  function automatic int dct2_value(int index);
    if (index <= 32) begin
      return DCT2_BASE[index];
    end
    if (index <= 64) begin
      return -DCT2_BASE[64 - index];
    end
    if (index <= 96) begin
      return -DCT2_BASE[index - 64];
    end
    return DCT2_BASE[128 - index];
  endfunction

  function automatic int dst7_base(int points, int index);
    case (points)
      4:       return DST7_BASE_4[index - 1];
      8:       return DST7_BASE_8[index - 1];
      16:      return DST7_BASE_16[index - 1];
      default: return DST7_BASE_32[index - 1];
    endcase
  endfunction

  function automatic int dst7_value(int points, int basis, int sample);
    int period;
    int phase;
    int folded;
    period = 2 * points + 1;
    phase  = ((2 * basis + 1) * (sample + 1)) % (2 * period);
    if (phase == 0 || phase == period) begin
      return 0;
    end
    folded = (phase < period) ? phase : phase - period;
    if (folded > points) begin
      folded = period - folded;
    end
    return (phase < period) ? dst7_base(points, folded) : -dst7_base(points, folded);
  endfunction

  function automatic int matrix_value(int kind_code, int points, int basis, int sample);
    case (kind_code)
      1:       return dst7_value(points, basis, sample);
      2:       return (basis % 2 == 0) ? dst7_value(points, basis, points - 1 - sample)
                                       : -dst7_value(points, basis, points - 1 - sample);
      default: return dct2_value((basis * (2 * sample + 1) * (32 / points)) % 128);
    endcase
  endfunction

  // ==========================================================================
  // Row tables
  // ==========================================================================

  // DCT-II rows of every size are rows k * 32 / N of the 32-point matrix, and
  // only its entries 0 to 15 are kept because entry 31 - n is entry n negated
  // on odd rows. DST-VII keeps one table a size. DCT-VIII is the DST-VII row
  // read backwards, negated on odd rows.
  localparam int DCT2_ROW_BITS = 16 * 8;
  localparam int DST7_ROW_BITS = 32 * 8;

  typedef logic [15:0][7:0] half_row_t;
  typedef logic [31:0][7:0] row_t;

  function automatic logic [32*DCT2_ROW_BITS-1:0] build_dct2();
    logic [32*DCT2_ROW_BITS-1:0] rows;
    for (int basis = 0; basis < 32; basis++) begin
      for (int sample = 0; sample < 16; sample++) begin
        rows[(16 * basis + sample) * 8 +: 8] = 8'(matrix_value(0, 32, basis, sample));
      end
    end
    return rows;
  endfunction

  function automatic logic [32*DST7_ROW_BITS-1:0] build_dst7(int points);
    logic [32*DST7_ROW_BITS-1:0] rows;
    rows = '0;
    for (int basis = 0; basis < points; basis++) begin
      for (int sample = 0; sample < points; sample++) begin
        rows[(32 * basis + sample) * 8 +: 8] = 8'(matrix_value(1, points, basis, sample));
      end
    end
    return rows;
  endfunction

  localparam logic [32*DCT2_ROW_BITS-1:0] DCT2_ROWS    = build_dct2();
  localparam logic [32*DST7_ROW_BITS-1:0] DST7_ROWS_4  = build_dst7(4);
  localparam logic [32*DST7_ROW_BITS-1:0] DST7_ROWS_8  = build_dst7(8);
  localparam logic [32*DST7_ROW_BITS-1:0] DST7_ROWS_16 = build_dst7(16);
  localparam logic [32*DST7_ROW_BITS-1:0] DST7_ROWS_32 = build_dst7(32);

  // ==========================================================================
  // Lookup
  // ==========================================================================

  logic [4:0] dct2_index;
  half_row_t  dct2_row;
  row_t       dst7_row_4;
  row_t       dst7_row_8;
  row_t       dst7_row_16;
  row_t       dst7_row_32;

  assign dct2_index  = k << (2'd3 - size);
  assign dct2_row    = DCT2_ROWS[dct2_index * DCT2_ROW_BITS +: DCT2_ROW_BITS];
  assign dst7_row_4  = DST7_ROWS_4[k[1:0] * DST7_ROW_BITS +: DST7_ROW_BITS];
  assign dst7_row_8  = DST7_ROWS_8[k[2:0] * DST7_ROW_BITS +: DST7_ROW_BITS];
  assign dst7_row_16 = DST7_ROWS_16[k[3:0] * DST7_ROW_BITS +: DST7_ROW_BITS];
  assign dst7_row_32 = DST7_ROWS_32[k * DST7_ROW_BITS +: DST7_ROW_BITS];

  // Entry e of the output holds sample e mod N, so lane m takes entry m mod 32
  row_t dct2_row_full;
  row_t dst7_row_full;

  always_comb begin
    for (int entry = 0; entry < 32; entry++) begin
      unique case (size)
        2'd0: begin
          dct2_row_full[entry] = dct2_row[entry % 4];
          dst7_row_full[entry] = dst7_row_4[entry % 4];
        end
        2'd1: begin
          dct2_row_full[entry] = dct2_row[entry % 8];
          dst7_row_full[entry] = dst7_row_8[entry % 8];
        end
        2'd2: begin
          dct2_row_full[entry] = dct2_row[entry % 16];
          dst7_row_full[entry] = dst7_row_16[entry % 16];
        end
        default: begin
          if (entry < 16) begin
            dct2_row_full[entry] = dct2_row[entry];
          end else begin
            dct2_row_full[entry] = k[0] ? 8'(-dct2_row[31 - entry]) : dct2_row[31 - entry];
          end
          dst7_row_full[entry] = dst7_row_32[entry];
        end
      endcase
    end
  end

  always_comb begin
    for (int entry = 0; entry < 32; entry++) begin
      unique case (kind)
        TR_DST7: row[entry] = dst7_row_full[entry];
        TR_DCT8: row[entry] = k[0] ? 8'(-dst7_row_full[31 - entry]) : dst7_row_full[31 - entry];
        default: row[entry] = dct2_row_full[entry];
      endcase
    end
  end

endmodule
