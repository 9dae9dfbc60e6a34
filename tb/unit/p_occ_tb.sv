// ============================================================================
// p_occ_tb.sv
// Clock controller pulses through shift and capture
// ============================================================================

`timescale 1ns / 1ps

module p_occ_tb;

  localparam realtime CORE_HALF = 0.470588;
  localparam realtime RX_HALF   = 0.64;
  localparam realtime SCAN_HALF = 5.0;

  logic core_clk = 1'b0;
  logic rx_clk   = 1'b0;
  logic scan_clk = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en   = 1'b0;
  logic core_out;
  logic rx_out;
  int   errors = 0;

  always #(CORE_HALF) core_clk = !core_clk;
  always #(RX_HALF) rx_clk = !rx_clk;

  fsync_occ u_occ_a (
    .pll_clk   (core_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .clk_out   (core_out)
  );

  fsync_occ u_occ_b (
    .pll_clk   (rx_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .clk_out   (rx_out)
  );

  // ==========================================================================
  // Pulse classification
  // ==========================================================================

  // Every high pulse must be a whole PLL pulse or a whole scan pulse.
  int      core_pll_pulses;
  int      core_scan_pulses;
  int      rx_pll_pulses;
  int      rx_scan_pulses;
  realtime core_rise;
  realtime rx_rise;

  function automatic bit near(realtime value, realtime target);
    return value > target - 0.02 && value < target + 0.02;
  endfunction

  always @(posedge core_out) core_rise = $realtime;
  always @(posedge rx_out) rx_rise = $realtime;

  always @(negedge core_out) begin
    if (near($realtime - core_rise, CORE_HALF)) begin
      core_pll_pulses++;
    end else if (near($realtime - core_rise, SCAN_HALF)) begin
      core_scan_pulses++;
    end else begin
      $display("ERROR: OCC A pulse of %0.3f ns at %0.3f ns", $realtime - core_rise, $realtime);
      errors++;
    end
  end

  always @(negedge rx_out) begin
    if (near($realtime - rx_rise, RX_HALF)) begin
      rx_pll_pulses++;
    end else if (near($realtime - rx_rise, SCAN_HALF)) begin
      rx_scan_pulses++;
    end else begin
      $display("ERROR: OCC B pulse of %0.3f ns at %0.3f ns", $realtime - rx_rise, $realtime);
      errors++;
    end
  end

  task automatic clear_counts();
    core_pll_pulses  = 0;
    core_scan_pulses = 0;
    rx_pll_pulses    = 0;
    rx_scan_pulses   = 0;
  endtask

  task automatic expect_counts(string phase, int pll, int scan);
    if (core_pll_pulses != pll || core_scan_pulses != scan) begin
      $display("ERROR: %s OCC A gave %0d PLL and %0d scan pulses, expected %0d and %0d",
               phase, core_pll_pulses, core_scan_pulses, pll, scan);
      errors++;
    end
    if (rx_pll_pulses != pll || rx_scan_pulses != scan) begin
      $display("ERROR: %s OCC B gave %0d PLL and %0d scan pulses, expected %0d and %0d",
               phase, rx_pll_pulses, rx_scan_pulses, pll, scan);
      errors++;
    end
    $display("%-14s OCC A %0d PLL %0d scan, OCC B %0d PLL %0d scan", phase,
             core_pll_pulses, core_scan_pulses, rx_pll_pulses, rx_scan_pulses);
  endtask

  // ==========================================================================
  // Tester sequence
  // ==========================================================================

  task automatic shift(int pulses);
    repeat (pulses) begin
      #(SCAN_HALF) scan_clk = 1'b1;
      #(SCAN_HALF) scan_clk = 1'b0;
    end
    #1;
  endtask

  task automatic capture();
    #20 scan_en = 1'b0;
    #40 scan_en = 1'b1;
    #20;
  endtask

  initial begin
    // functional
    #3.1;
    clear_counts();
    #200;
    if (core_pll_pulses < 210 || rx_pll_pulses < 155 || core_scan_pulses != 0 || rx_scan_pulses != 0) begin
      $display("ERROR: functional clocks missing");
      errors++;
    end

    // test mode entry, scan_en low and then raised
    test_mode = 1'b1;
    #30;
    clear_counts();
    #20 scan_en = 1'b1;
    #20;
    expect_counts("entry", 0, 0);

    // shift, capture, shift, capture, shift
    for (int round = 0; round < 2; round++) begin
      clear_counts();
      shift(8);
      expect_counts("shift", 0, 8);
      clear_counts();
      capture();
      expect_counts("capture", 2, 0);
    end
    clear_counts();
    shift(8);
    expect_counts("shift", 0, 8);

    // a capture with scan_en low for a long time still gives two pulses
    clear_counts();
    #20 scan_en = 1'b0;
    #400 scan_en = 1'b1;
    #20;
    expect_counts("long capture", 2, 0);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
