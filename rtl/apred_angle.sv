// ============================================================================
// apred_angle.sv
// Angle of an angular mode
// ============================================================================

module apred_angle (
  input  logic [6:0]        mode,
  output logic signed [6:0] angle,
  output logic              vertical
);

  // Modes 34 to 66 predict from the row above
  assign vertical = (mode >= 7'd34);

  always_comb begin
    unique case (mode)
      7'd2,  7'd66: angle = 7'sd32;
      7'd3,  7'd65: angle = 7'sd29;
      7'd4,  7'd64: angle = 7'sd26;
      7'd5,  7'd63: angle = 7'sd23;
      7'd6,  7'd62: angle = 7'sd20;
      7'd7,  7'd61: angle = 7'sd18;
      7'd8,  7'd60: angle = 7'sd16;
      7'd9,  7'd59: angle = 7'sd14;
      7'd10, 7'd58: angle = 7'sd12;
      7'd11, 7'd57: angle = 7'sd10;
      7'd12, 7'd56: angle = 7'sd8;
      7'd13, 7'd55: angle = 7'sd6;
      7'd14, 7'd54: angle = 7'sd4;
      7'd15, 7'd53: angle = 7'sd3;
      7'd16, 7'd52: angle = 7'sd2;
      7'd17, 7'd51: angle = 7'sd1;
      7'd19, 7'd49: angle = -7'sd1;
      7'd20, 7'd48: angle = -7'sd2;
      7'd21, 7'd47: angle = -7'sd3;
      7'd22, 7'd46: angle = -7'sd4;
      7'd23, 7'd45: angle = -7'sd6;
      7'd24, 7'd44: angle = -7'sd8;
      7'd25, 7'd43: angle = -7'sd10;
      7'd26, 7'd42: angle = -7'sd12;
      7'd27, 7'd41: angle = -7'sd14;
      7'd28, 7'd40: angle = -7'sd16;
      7'd29, 7'd39: angle = -7'sd18;
      7'd30, 7'd38: angle = -7'sd20;
      7'd31, 7'd37: angle = -7'sd23;
      7'd32, 7'd36: angle = -7'sd26;
      7'd33, 7'd35: angle = -7'sd29;
      7'd34:        angle = -7'sd32;
      default:      angle = 7'sd0;
    endcase
  end

endmodule
