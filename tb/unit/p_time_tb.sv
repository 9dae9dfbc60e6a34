// ============================================================================
// p_time_tb.sv
// Station time transfer and its resets
// ============================================================================

`timescale 1ns / 1ps

module p_time_tb;

  logic        ref_clk = 1'b0;
  logic        core_clk = 1'b0;
  logic        ref_rst_n = 1'b0;
  logic        core_rst_n = 1'b0;
  logic [63:0] st_time = '0;
  logic        scan_en = 1'b0;
  logic [63:0] core_time;
  logic        core_time_valid;
  int          errors = 0;

  always #3.2 ref_clk = !ref_clk;
  always #0.470588 core_clk = !core_clk;

  // station time in ns, driven after the ref edge
  always @(posedge ref_clk) begin
    #1 st_time <= 64'($realtime) + 64'h1_0000_0000;
  end

  // ==========================================================================
  // Resets as in the top
  // ==========================================================================

  logic ref_rst_port;
  logic core_rst_ref;
  logic core_rst_raw;
  logic core_rst_stage;
  logic core_rst;
  logic ref_rst_core;

  fsync_rst_sync u_ref_rst (.clk(ref_clk), .rst_n_in(ref_rst_n), .test_mode(1'b0), .rst(ref_rst_port));
  fsync_rst_sync #(.PEER_COPY(1'b1)) u_core_rst_ref (.clk(ref_clk), .rst_n_in(core_rst_n), .test_mode(1'b0), .rst(core_rst_ref));
  fsync_rst_sync u_core_rst (.clk(core_clk), .rst_n_in(core_rst_n), .test_mode(1'b0), .rst(core_rst_raw));
  fsync_rst_sync #(.PEER_COPY(1'b1)) u_ref_rst_core (.clk(core_clk), .rst_n_in(ref_rst_n), .test_mode(1'b0), .rst(ref_rst_core));

  always_ff @(posedge core_clk) begin
    core_rst_stage <= core_rst_raw;
    core_rst       <= core_rst_stage;
  end

  fsync_time u_time (
    .ref_clk         (ref_clk),
    .ref_rst         (ref_rst_port || core_rst_ref),
    .st_time         (st_time),
    .clk             (core_clk),
    .rst             (core_rst || ref_rst_core),
    .scan_en         (scan_en),
    .core_time       (core_time),
    .core_time_valid (core_time_valid)
  );

  // ==========================================================================
  // Checks
  // ==========================================================================

  // While valid, the copy is a recent station time and never goes back.
  logic [63:0] previous;
  realtime     last_change;
  int          updates;
  realtime     max_lag;

  always @(posedge core_clk) begin
    if (core_time_valid) begin
      if (core_time < previous) begin
        $display("ERROR: core time went back at %0t", $realtime);
        errors++;
      end
      if (core_time != previous) begin
        updates++;
        last_change = $realtime;
      end
      if (real'(64'($realtime) + 64'h1_0000_0000 - core_time) > max_lag) begin
        max_lag = real'(64'($realtime) + 64'h1_0000_0000 - core_time);
      end
      if ($realtime - last_change > 40.0) begin
        $display("ERROR: core time stalled at %0t", $realtime);
        errors++;
        last_change = $realtime;
      end
      previous = core_time;
    end else begin
      previous    = '0;
      last_change = $realtime;
    end
  end

  // The gate of core_time is open in every cycle while scan_en is high.
  int core_edges = 0;
  int gate_edges = 0;

  always @(posedge core_clk) begin
    if (scan_en) core_edges++;
  end

  always @(posedge u_time.core_time_clk) begin
    if (scan_en) gate_edges++;
  end

  task automatic check_gate_open();
    @(negedge core_clk);
    scan_en = 1'b1;
    repeat (10) @(posedge core_clk);
    @(negedge core_clk);
    scan_en = 1'b0;
    if (core_edges != 10 || gate_edges != core_edges) begin
      $display("ERROR: %0d gated edges in %0d shift cycles", gate_edges, core_edges);
      errors++;
    end
  endtask

  task automatic expect_valid(input bit value, input string phase);
    if (core_time_valid !== value) begin
      $display("ERROR: %s core_time_valid %b", phase, core_time_valid);
      errors++;
    end
  endtask

  initial begin
    #100;
    expect_valid(1'b0, "in reset");
    ref_rst_n  = 1'b1;
    core_rst_n = 1'b1;
    #60;
    expect_valid(1'b1, "after reset");
    #2000;
    $display("updates %0d, largest lag %0.1f ns", updates, max_lag);
    if (updates < 60 || max_lag > 45.0) begin
      $display("ERROR: transfer too slow");
      errors++;
    end

    // ref reset alone
    ref_rst_n = 1'b0;
    #20;
    expect_valid(1'b0, "ref reset");
    #80;
    ref_rst_n = 1'b1;
    #60;
    expect_valid(1'b1, "after ref reset");

    // core reset alone, released in mid transfer
    core_rst_n = 1'b0;
    #20;
    expect_valid(1'b0, "core reset");
    #83.3;
    core_rst_n = 1'b1;
    #60;
    expect_valid(1'b1, "after core reset");

    // both, released apart
    ref_rst_n  = 1'b0;
    core_rst_n = 1'b0;
    #100;
    core_rst_n = 1'b1;
    #57.1;
    expect_valid(1'b0, "ref still in reset");
    ref_rst_n = 1'b1;
    #60;
    expect_valid(1'b1, "after both resets");
    #500;

    check_gate_open();

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
