// ============================================================================
// apred_filter.sv
// Sharp 4-tap interpolation filter of one lane
// ============================================================================

module apred_filter (
  // Weight lookup for the lane's next group, registered by the caller
  input  logic [4:0]      next_phase,
  output logic [12:0]     next_weight,

  // Filter
  input  logic [3:0][9:0] tap,
  input  logic [12:0]     weight,
  output logic [9:0]      pred
);

  // The four weights sum to 64, so the filter is 64 tap[2] plus the second
  // weight times tap[1] - tap[2] plus the outer weights times the
  // differences to tap[2]. The third weight is not needed.
  logic [2:0]         outer0;
  logic [6:0]         inner1;
  logic [2:0]         outer3;

  always_comb begin
    unique case (next_phase)
      5'd0:  {outer0, inner1, outer3} = {3'd0, 7'd64, 3'd0};
      5'd1:  {outer0, inner1, outer3} = {3'd1, 7'd63, 3'd0};
      5'd2:  {outer0, inner1, outer3} = {3'd2, 7'd62, 3'd0};
      5'd3:  {outer0, inner1, outer3} = {3'd2, 7'd60, 3'd1};
      5'd4:  {outer0, inner1, outer3} = {3'd2, 7'd58, 3'd2};
      5'd5:  {outer0, inner1, outer3} = {3'd3, 7'd57, 3'd2};
      5'd6:  {outer0, inner1, outer3} = {3'd4, 7'd56, 3'd2};
      5'd7:  {outer0, inner1, outer3} = {3'd4, 7'd55, 3'd2};
      5'd8:  {outer0, inner1, outer3} = {3'd4, 7'd54, 3'd2};
      5'd9:  {outer0, inner1, outer3} = {3'd5, 7'd53, 3'd2};
      5'd10: {outer0, inner1, outer3} = {3'd6, 7'd52, 3'd2};
      5'd11: {outer0, inner1, outer3} = {3'd6, 7'd49, 3'd3};
      5'd12: {outer0, inner1, outer3} = {3'd6, 7'd46, 3'd4};
      5'd13: {outer0, inner1, outer3} = {3'd5, 7'd44, 3'd4};
      5'd14: {outer0, inner1, outer3} = {3'd4, 7'd42, 3'd4};
      5'd15: {outer0, inner1, outer3} = {3'd4, 7'd39, 3'd4};
      5'd16: {outer0, inner1, outer3} = {3'd4, 7'd36, 3'd4};
      5'd17: {outer0, inner1, outer3} = {3'd4, 7'd33, 3'd4};
      5'd18: {outer0, inner1, outer3} = {3'd4, 7'd30, 3'd4};
      5'd19: {outer0, inner1, outer3} = {3'd4, 7'd29, 3'd5};
      5'd20: {outer0, inner1, outer3} = {3'd4, 7'd28, 3'd6};
      5'd21: {outer0, inner1, outer3} = {3'd3, 7'd24, 3'd6};
      5'd22: {outer0, inner1, outer3} = {3'd2, 7'd20, 3'd6};
      5'd23: {outer0, inner1, outer3} = {3'd2, 7'd18, 3'd5};
      5'd24: {outer0, inner1, outer3} = {3'd2, 7'd16, 3'd4};
      5'd25: {outer0, inner1, outer3} = {3'd2, 7'd15, 3'd4};
      5'd26: {outer0, inner1, outer3} = {3'd2, 7'd14, 3'd4};
      5'd27: {outer0, inner1, outer3} = {3'd2, 7'd12, 3'd3};
      5'd28: {outer0, inner1, outer3} = {3'd2, 7'd10, 3'd2};
      5'd29: {outer0, inner1, outer3} = {3'd1, 7'd7,  3'd2};
      5'd30: {outer0, inner1, outer3} = {3'd0, 7'd4,  3'd2};
      default: {outer0, inner1, outer3} = {3'd0, 7'd2,  3'd1};
    endcase
  end

  assign next_weight = {outer0, inner1, outer3};

  logic [2:0]         weight0;
  logic [6:0]         weight1;
  logic [2:0]         weight3;

  assign {weight0, weight1, weight3} = weight;

  logic signed [10:0] step12;
  logic signed [10:0] step20;
  logic signed [10:0] step23;
  logic signed [17:0] product1;
  logic signed [13:0] product0;
  logic signed [13:0] product3;
  logic signed [18:0] sum;
  logic signed [12:0] shifted;

  assign step12   = $signed({1'b0, tap[1]}) - $signed({1'b0, tap[2]});
  assign step20   = $signed({1'b0, tap[2]}) - $signed({1'b0, tap[0]});
  assign step23   = $signed({1'b0, tap[2]}) - $signed({1'b0, tap[3]});
  assign product1 = $signed({1'b0, weight1}) * step12;
  assign product0 = $signed({1'b0, weight0}) * step20;
  assign product3 = $signed({1'b0, weight3}) * step23;

  assign sum = $signed({3'b000, tap[2], 6'd32}) + 19'(product1) + 19'(product0) + 19'(product3);

  assign shifted = sum[18:6];

  logic unused_fraction;
  assign unused_fraction = ^sum[5:0];

  // Clip to the sample range
  always_comb begin
    if (shifted < 0) begin
      pred = 10'd0;
    end else if (shifted > 13'sd1023) begin
      pred = 10'd1023;
    end else begin
      pred = shifted[9:0];
    end
  end

endmodule
