// ============================================================================
// fsync_occ.sv
// On-chip clock controller for one PLL clock
// ============================================================================

module fsync_occ (
  input  logic pll_clk,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic scan_en,
  output logic clk_out
);

  logic test_mode_sync;
  logic scan_en_sync;
  logic scan_en_last;
  logic capture_start;
  logic pulse_first;
  logic pulse_second;
  logic gate_enable;
  logic pll_gated;
  logic scan_select;

  // mode inputs into the PLL domain
  fsync_sync u_test_mode_sync (
    .clk (pll_clk),
    .rst (1'b0),
    .d   (test_mode),
    .q   (test_mode_sync)
  );

  fsync_sync u_scan_en_sync (
    .clk (pll_clk),
    .rst (!test_mode_sync),
    .d   (scan_en),
    .q   (scan_en_sync)
  );

  // capture pulse control
  assign capture_start = scan_en_last && !scan_en_sync;

  always_ff @(posedge pll_clk) begin
    if (!test_mode_sync) begin
      scan_en_last <= 1'b0;
      pulse_first  <= 1'b0;
      pulse_second <= 1'b0;
    end else begin
      scan_en_last <= scan_en_sync;
      pulse_first  <= capture_start;
      pulse_second <= pulse_first;
    end
  end

  // The gate latch samples the enable while pll_clk is low, so each cycle
  // with the enable high passes exactly one whole PLL pulse.
  assign gate_enable = !test_mode_sync || pulse_first || pulse_second;

  fsync_clk_gate u_gate (
    .clk         (pll_clk),
    .enable      (gate_enable),
    .test_enable (1'b0),
    .gated_clk   (pll_gated)
  );

  // scan clock in shift
  assign scan_select = test_mode && scan_en;

  fsync_clk_mux u_mux (
    .clk_a   (pll_gated),
    .clk_b   (scan_clk),
    .select  (scan_select),
    .clk_out (clk_out)
  );

endmodule
