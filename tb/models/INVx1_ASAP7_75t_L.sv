// ============================================================================
// INVx1_ASAP7_75t_L.sv
// Behavioural model of the kit inverter
// ============================================================================

module INVx1_ASAP7_75t_L (
  input  logic A,
  output logic Y
);

  assign Y = ~A;

endmodule
