// ============================================================================
// clock_mux.sv
// Static clock select for test mode
// ============================================================================

module clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic sel,
  output logic clk_out
);

  logic sel_n;

  // Select is static in each mode, so a plain AND-OR is glitch free here
  INVx1_ASAP7_75t_L u_inv (
    .A (sel),
    .Y (sel_n)
  );

  AO22x2_ASAP7_75t_L u_mux (
    .A1 (clk0),
    .A2 (sel_n),
    .B1 (clk1),
    .B2 (sel),
    .Y  (clk_out)
  );

endmodule
