// ============================================================================
// tce_rank.sv
// Ranking of six costs and the fusion weight division
// ============================================================================

module tce_rank (
  input  logic             clk,
  input  logic             rst,

  input  logic             start,
  input  logic [5:0][19:0] cost,
  input  logic [5:0][6:0]  modes,

  output logic             rank_valid,
  output logic [6:0]       mode1,
  output logic [6:0]       mode2,
  output logic             done,
  output logic             fuse,
  output logic [6:0]       weight1
);

  // ==========================================================================
  // Ranking
  // ==========================================================================

  // A candidate's rank is the number of candidates that beat it, where a
  // tie goes to the lower index
  logic [5:0][2:0] beaten;
  logic [19:0]     cost1;
  logic [19:0]     cost2;
  logic [6:0]      pick1;
  logic [6:0]      pick2;

  always_comb begin
    for (int i = 0; i < 6; i++) begin
      beaten[i] = '0;
      for (int j = 0; j < 6; j++) begin
        if ((j < i) ? (cost[j] <= cost[i]) : ((j > i) && (cost[j] < cost[i]))) begin
          beaten[i] = beaten[i] + 3'd1;
        end
      end
    end
  end

  always_comb begin
    cost1 = cost[0];
    cost2 = cost[1];
    pick1 = modes[0];
    pick2 = modes[1];
    for (int i = 0; i < 6; i++) begin
      if (beaten[i] == 3'd0) begin
        cost1 = cost[i];
        pick1 = modes[i];
      end
      if (beaten[i] == 3'd1) begin
        cost2 = cost[i];
        pick2 = modes[i];
      end
    end
  end

  // ==========================================================================
  // Division
  // ==========================================================================

  // w1 = (64 C2 + T / 2) / T with T = C1 + C2. Fusion needs C1 <= C2 < 2 C1,
  // which puts w1 between 32 and 43, so the division starts from
  // 32 (C2 - C1) + T / 2, the remainder after 32, and finds four bits.
  logic [20:0] total;
  logic        fused;
  logic [25:0] start_remainder;

  assign total           = {1'b0, cost1} + {1'b0, cost2};
  assign fused           = (total != '0) && ({1'b0, cost2} < {cost1, 1'b0});
  assign start_remainder = {1'b0, cost2 - cost1, 5'd0} + 26'(total[20:1]);

  logic        step;
  logic        dividing;
  logic [25:0] remainder;
  logic [20:0] divisor;
  logic [3:0]  quotient;
  logic [25:0] partial;
  logic [3:0]  partial_quotient;

  always_comb begin
    partial          = remainder;
    partial_quotient = quotient;
    for (int k = 1; k >= 0; k--) begin
      logic [1:0]  position;
      logic [26:0] trial;
      position = {!step, 1'b0} + 2'(k);
      trial    = {1'b0, partial} - (27'(divisor) << position);
      if (!trial[26]) begin
        partial                    = trial[25:0];
        partial_quotient[position] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rank_valid <= 1'b0;
      done       <= 1'b0;
      dividing   <= 1'b0;
      step       <= 1'b0;
      mode1      <= '0;
      mode2      <= '0;
      fuse       <= 1'b0;
      weight1    <= 7'd64;
      remainder  <= '0;
      divisor    <= '0;
      quotient   <= '0;
    end else begin
      rank_valid <= start;
      done       <= 1'b0;
      if (start) begin
        mode1     <= pick1;
        mode2     <= pick2;
        fuse      <= fused;
        remainder <= start_remainder;
        divisor   <= total;
        quotient  <= '0;
        step      <= 1'b0;
        dividing  <= 1'b1;
      end else if (dividing) begin
        remainder <= partial;
        quotient  <= partial_quotient;
        step      <= 1'b1;
        if (step) begin
          dividing <= 1'b0;
          done     <= 1'b1;
          weight1  <= fuse ? {3'b010, partial_quotient} : 7'd64;
        end
      end
    end
  end

endmodule
