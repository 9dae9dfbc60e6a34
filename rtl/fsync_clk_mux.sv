// ============================================================================
// fsync_clk_mux.sv
// Two-input clock mux from fixed cells
// ============================================================================

module fsync_clk_mux (
  input  logic clk_a,
  input  logic clk_b,
  input  logic select,
  output logic clk_out
);

  logic select_n;

  // Fixed cells keep one known path per input for case analysis and the
  // clock tree. The select must only change while both clocks are low.
  INVx1_ASAP7_75t_L u_select_inv (
    .A (select),
    .Y (select_n)
  );

  AO22x2_ASAP7_75t_L u_mux (
    .A1 (clk_a),
    .A2 (select_n),
    .B1 (clk_b),
    .B2 (select),
    .Y  (clk_out)
  );

endmodule
