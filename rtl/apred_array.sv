// ============================================================================
// apred_array.sv
// Reference array of three rows and three columns
// ============================================================================

module apred_array (
  input  logic                      clk,

  // Top-left block of the SP being loaded
  input  logic [3:0]                x4,
  input  logic [3:0]                y4,

  // Words from the four bank slots: read data or captured reconstruction
  input  logic [3:0]                event_valid,
  input  logic [3:0][5:0]           event_x4,
  input  logic [3:0][7:0]           event_y,
  input  logic [3:0][3:0][9:0]      event_data,

  // Columns moved up by one block when the next SP sits just below
  input  logic                      shift_col,

  // Substituted groups of one line (0 for distance 1, 1 for distance 3)
  input  logic                      subst_line,
  input  logic                      subst_col_write,
  input  logic                      subst_row_write,
  input  logic [17:0]               subst_col_en,
  input  logic [17:0][9:0]          subst_col_value,
  input  logic [17:0]               subst_row_en,
  input  logic [17:0][9:0]          subst_row_value,

  // Entry e of a row is x = 4 x4 - 4 + e, of a column y = 4 y4 - 4 + e.
  // Distance 2 holds only the template, entries 4 to 35.
  output logic [71:0][9:0]          row1,
  output logic [31:0][9:0]          row2,
  output logic [71:0][9:0]          row3,
  output logic [71:0][9:0]          col1,
  output logic [31:0][9:0]          col2,
  output logic [71:0][9:0]          col3
);

  // ==========================================================================
  // Slot decode
  // ==========================================================================

  // The word at (x4, y) always arrives in slot (x4 + y) mod 4, so group g
  // of a row and entry e of a column each listen to one slot only
  logic signed [7:0] base_x4;
  logic signed [8:0] base_y;

  assign base_x4 = $signed({4'b0, x4}) - 8'sd1;
  assign base_y  = $signed({3'b0, y4, 2'b00});

  logic [3:1][3:0]       row_hit;
  logic [3:1][3:0][4:0]  row_group;
  logic [3:1][3:0][39:0] row_data;
  logic [3:0]            col_hit;
  logic [3:0][6:0]       col_entry;
  logic [3:0][39:0]      col_data;

  always_comb begin
    for (int d = 1; d <= 3; d++) begin
      for (int r = 0; r < 4; r++) begin
        logic [1:0]        slot;
        logic signed [7:0] group;
        slot         = 2'(r) + base_x4[1:0] - 2'(d);
        group        = $signed({{2{event_x4[slot][5]}}, event_x4[slot]}) - base_x4;
        row_hit[d][r]   = event_valid[slot]
                       && ($signed({event_y[slot][7], event_y[slot]}) == base_y - 9'(d))
                       && (group >= 0) && (group < 8'sd18);
        row_group[d][r] = group[4:0];
        row_data[d][r]  = event_data[slot];
      end
    end

    for (int r = 0; r < 4; r++) begin
      logic [1:0]        slot;
      logic signed [8:0] entry;
      slot         = 2'(r) + base_x4[1:0];
      entry        = $signed({event_y[slot][7], event_y[slot]}) - base_y + 9'sd4;
      col_hit[r]   = event_valid[slot]
                  && ($signed({{2{event_x4[slot][5]}}, event_x4[slot]}) == base_x4)
                  && (entry >= 0) && (entry < 9'sd72);
      col_entry[r] = entry[6:0];
      col_data[r]  = event_data[slot];
    end
  end

  // ==========================================================================
  // Rows
  // ==========================================================================

  for (genvar g = 0; g < 18; g++) begin : g_row
    for (genvar d = 1; d <= 3; d++) begin : g_line
      if ((d != 2) || ((g >= 1) && (g <= 8))) begin : g_used
        logic        hit;
        logic        subst;
        logic [39:0] value_q;

        assign hit   = row_hit[d][g % 4] && (row_group[d][g % 4] == 5'(g));
        assign subst = (d != 2) && subst_row_write && subst_row_en[g] && (subst_line == (d == 3));

        always_ff @(posedge clk) begin
          if (hit) begin
            value_q <= row_data[d][g % 4];
          end else if (subst) begin
            value_q <= {4{subst_row_value[g]}};
          end
        end

        for (genvar i = 0; i < 4; i++) begin : g_sample
          if (d == 1) begin : g_row1
            assign row1[4 * g + i] = value_q[10 * i +: 10];
          end else if (d == 2) begin : g_row2
            assign row2[4 * g + i - 4] = value_q[10 * i +: 10];
          end else begin : g_row3
            assign row3[4 * g + i] = value_q[10 * i +: 10];
          end
        end
      end
    end
  end

  // ==========================================================================
  // Columns
  // ==========================================================================

  // A column word holds x = 4 x4 - 4 to 4 x4 - 1, so its samples 3, 2 and 1
  // are distances 1, 2 and 3
  for (genvar e = 0; e < 72; e++) begin : g_col
    logic hit;
    logic subst;

    assign hit   = col_hit[e % 4] && (col_entry[e % 4] == 7'(e));
    assign subst = subst_col_write && subst_col_en[e / 4];

    if (e < 68) begin : g_shift
      always_ff @(posedge clk) begin
        if (hit) begin
          col1[e] <= col_data[e % 4][39:30];
          col3[e] <= col_data[e % 4][19:10];
        end else if (subst) begin
          if (!subst_line) begin
            col1[e] <= subst_col_value[e / 4];
          end else begin
            col3[e] <= subst_col_value[e / 4];
          end
        end else if (shift_col) begin
          col1[e] <= col1[e + 4];
          col3[e] <= col3[e + 4];
        end
      end
    end else begin : g_top
      always_ff @(posedge clk) begin
        if (hit) begin
          col1[e] <= col_data[e % 4][39:30];
          col3[e] <= col_data[e % 4][19:10];
        end else if (subst) begin
          if (!subst_line) begin
            col1[e] <= subst_col_value[e / 4];
          end else begin
            col3[e] <= subst_col_value[e / 4];
          end
        end
      end
    end

    if ((e >= 4) && (e < 32)) begin : g_template
      always_ff @(posedge clk) begin
        if (hit) begin
          col2[e - 4] <= col_data[e % 4][29:20];
        end else if (shift_col) begin
          col2[e - 4] <= col2[e];
        end
      end
    end else if ((e >= 32) && (e < 36)) begin : g_template_top
      always_ff @(posedge clk) begin
        if (hit) begin
          col2[e - 4] <= col_data[e % 4][29:20];
        end
      end
    end
  end

endmodule
