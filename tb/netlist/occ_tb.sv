// ============================================================================
// occ_tb.sv
// OCC pulses through shift, capture and back
// ============================================================================

`timescale 1ns/1ps

// ============================================================================
// Test windows
// ============================================================================

package occ_test;

  localparam int STARTUP   = 0;
  localparam int FUNC      = 1;
  localparam int ENTRY     = 2;
  localparam int SETTLED   = 3;
  localparam int SHIFT_1   = 4;
  localparam int CAPTURE_1 = 5;
  localparam int SHIFT_2   = 6;
  localparam int CAPTURE_2 = 7;
  localparam int SHIFT_3   = 8;
  localparam int EXIT      = 9;
  localparam int FUNC_2    = 10;
  localparam int WINDOWS   = 11;

  localparam int SHIFT_PULSES = 8;

  // scan_en changes: five in test, one at exit
  localparam int  CHANGES = 6;
  localparam real GUARD   = 2.0;

  // pulse kinds
  localparam int OWN  = 0;
  localparam int SCAN = 1;
  localparam int RUNT = 2;

  // gated clock items
  localparam int GATED_SHIFT       = 0;
  localparam int GATED_CAPTURE     = 1;
  localparam int GATED_MODE_CHANGE = 2;

endpackage

// ============================================================================
// Pulse monitor
// ============================================================================

module occ_pulse_monitor #(
  parameter string NAME      = "occ",
  parameter real   PLL_HIGH  = 0.5,
  parameter real   SCAN_HIGH = 5.0
) (
  input logic clock,
  input int   window
);

  import occ_test::*;

  int pll      [WINDOWS];
  int scan     [WINDOWS];
  int runt     [WINDOWS];
  int unknown  [WINDOWS];
  int edges    [WINDOWS];

  realtime rise_time;
  realtime width;
  logic    high;
  real     pll_tolerance;
  real     scan_tolerance;
  real     pll_shortest  = 1.0e9;
  real     pll_longest   = 0.0;
  real     scan_shortest = 1.0e9;
  real     scan_longest  = 0.0;
  string   suffix;

  // Delayed runs give their corner as a key suffix and widen the width
  // tolerance to a share of each high phase, because rise and fall delays
  // of the clock paths differ.
  initial begin
    int permille;
    pll_tolerance  = 0.003;
    scan_tolerance = 0.003;
    if ($value$plusargs("tolerance_permille=%d", permille)) begin
      pll_tolerance  = PLL_HIGH * permille / 1000.0;
      scan_tolerance = SCAN_HIGH * permille / 1000.0;
    end
    if ($value$plusargs("corner=%s", suffix)) begin
      suffix = {"_", suffix};
    end else begin
      suffix = "";
    end
    for (int index = 0; index < WINDOWS; index++) begin
      pll[index]     = 0;
      scan[index]    = 0;
      runt[index]    = 0;
      unknown[index] = 0;
      edges[index]   = 0;
    end
    high = 1'b0;
  end

  // A pulse belongs to the window in which it ends. Any width other than a
  // whole PLL or scan_clk high phase is a runt.
  always @(clock) begin
    edges[window]++;
    if (clock === 1'b1) begin
      rise_time = $realtime;
      high = 1'b1;
    end else if (clock === 1'b0 && high) begin
      width = $realtime - rise_time;
      if (width > PLL_HIGH - pll_tolerance && width < PLL_HIGH + pll_tolerance) begin
        pll[window]++;
        pll_shortest = (width < pll_shortest) ? width : pll_shortest;
        pll_longest  = (width > pll_longest) ? width : pll_longest;
      end else if (width > SCAN_HIGH - scan_tolerance && width < SCAN_HIGH + scan_tolerance) begin
        scan[window]++;
        scan_shortest = (width < scan_shortest) ? width : scan_shortest;
        scan_longest  = (width > scan_longest) ? width : scan_longest;
      end else begin
        runt[window]++;
      end
      high = 1'b0;
    end else if (clock !== 1'b0) begin
      unknown[window]++;
      high = 1'b0;
    end
  end

  function automatic string counts(int index);
    return $sformatf("%0d PLL, %0d scan, %0d runt, %0d unknown", pll[index], scan[index], runt[index], unknown[index]);
  endfunction

  function automatic logic clean(int index);
    return runt[index] == 0 && unknown[index] == 0;
  endfunction

  task automatic report();
    logic good;

    // exactly two full PLL pulses in each capture
    good = pll[CAPTURE_1] == 2 && scan[CAPTURE_1] == 0 && clean(CAPTURE_1)
           && pll[CAPTURE_2] == 2 && scan[CAPTURE_2] == 0 && clean(CAPTURE_2);
    $display("ITEM occ_sim.%s_capture%s %s captures: %s; %s", NAME, suffix, good ? "pass" : "miss",
             counts(CAPTURE_1), counts(CAPTURE_2));

    // scan_clk pulses only in shift
    good = 1'b1;
    foreach (pll[index]) begin
      if ((index == SHIFT_1 || index == SHIFT_2 || index == SHIFT_3)
          && (pll[index] != 0 || scan[index] != SHIFT_PULSES || !clean(index))) begin
        good = 1'b0;
      end
    end
    $display("ITEM occ_sim.%s_shift%s %s shifts of %0d scan_clk pulses: %s; %s; %s", NAME, suffix, good ? "pass" : "miss",
             SHIFT_PULSES, counts(SHIFT_1), counts(SHIFT_2), counts(SHIFT_3));

    // Test entry lets at most three PLL pulses through before the gate
    // closes. The output then stays still until shift, and test exit gives
    // no runt.
    good = pll[ENTRY] <= 3 && scan[ENTRY] == 0 && clean(ENTRY) && edges[SETTLED] == 0
           && scan[EXIT] == 0 && clean(EXIT);
    $display("ITEM occ_sim.%s_mode_change%s %s entry: %s; settled: %0d edges; exit: %s", NAME, suffix,
             good ? "pass" : "miss", counts(ENTRY), edges[SETTLED], counts(EXIT));

    // full PLL pulses before and after the test
    good = pll[FUNC] >= 15 && scan[FUNC] == 0 && clean(FUNC)
           && pll[FUNC_2] >= 15 && scan[FUNC_2] == 0 && clean(FUNC_2);
    $display("ITEM occ_sim.%s_func%s %s before: %s; after: %s; PLL high %.1f to %.1f ps, scan high %.1f to %.1f ps",
             NAME, suffix, good ? "pass" : "miss", counts(FUNC), counts(FUNC_2),
             pll_shortest * 1000.0, pll_longest * 1000.0, scan_shortest * 1000.0, scan_longest * 1000.0);
  endtask

endmodule

// ============================================================================
// Gated clock monitor
// ============================================================================

module occ_gate_monitor #(
  parameter string GATE      = "gate",
  parameter string CLOCK     = "core",
  parameter real   OWN_HIGH  = 0.5,
  parameter real   SCAN_HIGH = 5.0
) (
  input logic clock,
  input logic capture,
  input logic scan_clk,
  input logic scan_en,
  input logic test_mode,
  input int   window
);

  import occ_test::*;

  int own       [WINDOWS];
  int scan      [WINDOWS];
  int runt      [WINDOWS];
  int unknown   [WINDOWS];
  int edges     [WINDOWS];
  int unmatched [WINDOWS];
  int matched   [WINDOWS];

  int   near       [CHANGES];
  int   across     [CHANGES];
  int   near_runts [CHANGES];
  logic in_test    [CHANGES];
  int   changes;

  realtime rise_time;
  realtime rise_lag;
  realtime scan_rise    = 0.0;
  realtime scan_fall    = 0.0;
  realtime capture_rise = 0.0;
  realtime capture_fall = 0.0;
  realtime change_time = -1.0e9;
  realtime edge_time   = -1.0e9;
  realtime runt_time   = -1.0e9;
  logic    high;
  logic    rise_matched;
  logic    scan_free;
  logic    capture_free;
  logic    scan_en_last;
  real     own_tolerance;
  real     scan_tolerance;
  int      capture_kind;
  int      kind;
  realtime width;

  // widths and lags of matched pulses, in shift and in capture
  real shift_shortest   = 1.0e9;
  real shift_longest    = 0.0;
  real shift_latest     = 0.0;
  real capture_shortest = 1.0e9;
  real capture_longest  = 0.0;
  real capture_latest   = 0.0;
  real runt_shortest    = 1.0e9;
  real runt_longest     = 0.0;

  initial begin
    int    permille;
    string clock_name;
    own_tolerance  = 0.003;
    scan_tolerance = 0.003;
    if ($value$plusargs("tolerance_permille=%d", permille)) begin
      own_tolerance  = OWN_HIGH * permille / 1000.0;
      scan_tolerance = SCAN_HIGH * permille / 1000.0;
    end
    foreach (own[index]) begin
      own[index]       = 0;
      scan[index]      = 0;
      runt[index]      = 0;
      unknown[index]   = 0;
      edges[index]     = 0;
      unmatched[index] = 0;
      matched[index]   = 0;
    end
    foreach (near[index]) begin
      near[index]       = 0;
      across[index]     = 0;
      near_runts[index] = 0;
      in_test[index]    = 1'b0;
    end
    changes      = 0;
    high         = 1'b0;
    rise_matched = 1'b0;
    scan_free    = 1'b1;
    capture_free = 1'b1;
    clock_name   = CLOCK;
    capture_kind = (clock_name == "core" || clock_name == "rx") ? OWN : SCAN;
  end

  function automatic logic shift_window(int index);
    return index == SHIFT_1 || index == SHIFT_2 || index == SHIFT_3;
  endfunction

  function automatic logic capture_window(int index);
    return index == CAPTURE_1 || index == CAPTURE_2;
  endfunction

  // A gated pulse matches a pulse of its reference when it rises while that
  // pulse is high, and each reference pulse is matched at most once. This
  // holds while the path from the reference to the gate output is shorter
  // than the reference's high phase. Without delays the gate output can
  // rise before the reference's rise is seen here, and its lag is then 0.
  always @(posedge scan_clk) scan_rise = $realtime;
  always @(posedge capture) capture_rise = $realtime;

  always @(negedge scan_clk) begin
    scan_fall = $realtime;
    scan_free = 1'b1;
  end

  always @(negedge capture) begin
    capture_fall = $realtime;
    capture_free = 1'b1;
  end

  always @(clock) begin
    edges[window]++;
    edge_time = $realtime;
    if (changes > 0 && $realtime - change_time <= GUARD) begin
      near[changes - 1]++;
    end
    if (clock === 1'b1) begin
      rise_time    = $realtime;
      high         = 1'b1;
      rise_matched = 1'b0;
      if (shift_window(window)) begin
        if (scan_clk === 1'b1 && scan_free) begin
          scan_free    = 1'b0;
          rise_matched = 1'b1;
          rise_lag     = (scan_rise >= scan_fall) ? $realtime - scan_rise : 0.0;
        end else begin
          unmatched[window]++;
        end
      end else if (capture_window(window)) begin
        if (capture === 1'b1 && capture_free) begin
          capture_free = 1'b0;
          rise_matched = 1'b1;
          rise_lag     = (capture_rise >= capture_fall) ? $realtime - capture_rise : 0.0;
        end else begin
          unmatched[window]++;
        end
      end
    end else if (clock === 1'b0 && high) begin
      width = $realtime - rise_time;
      if (width > SCAN_HIGH - scan_tolerance && width < SCAN_HIGH + scan_tolerance) begin
        kind = SCAN;
        scan[window]++;
      end else if (width > OWN_HIGH - own_tolerance && width < OWN_HIGH + own_tolerance) begin
        kind = OWN;
        own[window]++;
      end else begin
        kind = RUNT;
        runt[window]++;
        runt_time     = $realtime;
        runt_shortest = (width < runt_shortest) ? width : runt_shortest;
        runt_longest  = (width > runt_longest) ? width : runt_longest;
        if (changes > 0 && $realtime - change_time <= GUARD) begin
          near_runts[changes - 1]++;
        end
      end
      if (rise_matched && shift_window(window) && kind == SCAN) begin
        matched[window]++;
        shift_shortest = (width < shift_shortest) ? width : shift_shortest;
        shift_longest  = (width > shift_longest) ? width : shift_longest;
        shift_latest   = (rise_lag > shift_latest) ? rise_lag : shift_latest;
      end else if (rise_matched && capture_window(window) && kind == capture_kind) begin
        matched[window]++;
        capture_shortest = (width < capture_shortest) ? width : capture_shortest;
        capture_longest  = (width > capture_longest) ? width : capture_longest;
        capture_latest   = (rise_lag > capture_latest) ? rise_lag : capture_latest;
      end
      high = 1'b0;
    end else if (clock !== 1'b0) begin
      unknown[window]++;
      high = 1'b0;
    end
  end

  // Edges up to GUARD before a change are counted at the change, and so is
  // a pulse that is high across it.
  always @(scan_en) begin
    if ((scan_en === 1'b0 || scan_en === 1'b1) && (scan_en_last === !scan_en) && changes < CHANGES) begin
      in_test[changes] = test_mode === 1'b1;
      if ($realtime - edge_time <= GUARD) begin
        near[changes]++;
      end
      if ($realtime - runt_time <= GUARD) begin
        near_runts[changes]++;
      end
      if (high) begin
        across[changes]++;
      end
      change_time = $realtime;
      changes++;
    end
    scan_en_last = scan_en;
  end

  function automatic int other(int index);
    return own[index] + scan[index] + runt[index] - matched[index] + unknown[index];
  endfunction

  function automatic string counts(int index);
    string text;
    text = $sformatf("%0d matched, %0d %s, %0d scan, %0d runt, %0d unknown, %0d unmatched",
                     matched[index], own[index], CLOCK, scan[index], runt[index], unknown[index], unmatched[index]);
    if (runt[index] > 0) begin
      text = {text, $sformatf(" (runts of the run high %.1f to %.1f ps)", runt_shortest * 1000.0, runt_longest * 1000.0)};
    end
    return text;
  endfunction

  task automatic judge(input int item, inout int bad, inout int passed, inout int expected, inout int other_count,
                       inout real shortest, inout real longest, inout real latest, inout string misses);
    logic  good;
    string detail;
    int    count;

    good   = 1'b1;
    detail = "";
    case (item)

      // every scan_clk pulse in each shift, and nothing else
      GATED_SHIFT: begin
        foreach (own[index]) begin
          if (shift_window(index)) begin
            count = index == SHIFT_1 ? 1 : index == SHIFT_2 ? 2 : 3;
            passed      += matched[index];
            expected    += SHIFT_PULSES;
            other_count += other(index);
            if (matched[index] != SHIFT_PULSES || other(index) != 0 || edges[index] != 2 * SHIFT_PULSES) begin
              good   = 1'b0;
              detail = {detail, $sformatf(" shift %0d: %s;", count, counts(index))};
            end
          end
        end
        shortest = (shift_shortest < shortest) ? shift_shortest : shortest;
        longest  = (shift_longest > longest) ? shift_longest : longest;
        latest   = (shift_latest > latest) ? shift_latest : latest;
      end

      // enable high in the first capture, low in the second
      GATED_CAPTURE: begin
        count        = capture_kind == OWN ? 2 : 1;
        passed      += matched[CAPTURE_1];
        expected    += count;
        other_count += other(CAPTURE_1) + edges[CAPTURE_2];
        if (matched[CAPTURE_1] != count || other(CAPTURE_1) != 0 || edges[CAPTURE_1] != 2 * count) begin
          good   = 1'b0;
          detail = {detail, $sformatf(" capture 1, enable high: %s;", counts(CAPTURE_1))};
        end
        if (edges[CAPTURE_2] != 0) begin
          good   = 1'b0;
          detail = {detail, $sformatf(" capture 2, enable low: %0d edges, %s;", edges[CAPTURE_2], counts(CAPTURE_2))};
        end
        if (capture_kind == OWN) begin
          shortest = (capture_shortest < shortest) ? capture_shortest : shortest;
          longest  = (capture_longest > longest) ? capture_longest : longest;
          latest   = (capture_latest > latest) ? capture_latest : latest;
        end
      end

      // no edge near a change in test, and no runt at the exit
      GATED_MODE_CHANGE: begin
        expected += CHANGES;
        if (changes != CHANGES) begin
          good   = 1'b0;
          detail = {detail, $sformatf(" %0d changes seen;", changes)};
        end
        for (int index = 0; index < changes; index++) begin
          if (in_test[index]) begin
            count = near[index] + across[index];
          end else begin
            count = near_runts[index];
          end
          other_count += count;
          if (count == 0) begin
            passed++;
          end else begin
            good   = 1'b0;
            detail = {detail, $sformatf(" change %0d (%s): %0d edges within %.0f ns, %0d high across, %0d runts",
                                        index + 1, in_test[index] ? "test" : "exit", near[index], GUARD, across[index],
                                        near_runts[index])};
            if (near_runts[index] > 0) begin
              detail = {detail, $sformatf(" (runts of the run high %.1f to %.1f ps)", runt_shortest * 1000.0,
                                          runt_longest * 1000.0)};
            end
            detail = {detail, ";"};
          end
        end
      end

      default: begin
        good = 1'b0;
      end
    endcase

    if (!good) begin
      bad++;
      misses = {misses, " ", GATE, ":", detail};
    end
  endtask

endmodule

// ============================================================================
// Testbench
// ============================================================================

module occ_tb;

  import occ_test::*;

  `include "fsync_ports.svh"

  hoopoe_fsync dut (.*);

  // The netlist of a delayed run has its flattened instance names without
  // dots, and takes an SDF of the same database.
`ifdef SDF_NETLIST
  `define OCC_A_CLOCK dut.u_occ_a__u_mux__u_mux.Y
  `define OCC_B_CLOCK dut.u_occ_b__u_mux__u_mux.Y

  string sdf_file;

  initial begin
    if (!$value$plusargs("sdf=%s", sdf_file)) begin
      $display("ITEM occ_sim.sdf miss no SDF named");
      $display("END");
      $finish;
    end
    $sdf_annotate(sdf_file, dut);
  end
`else
  `define OCC_A_CLOCK dut.\u_occ_a.u_mux.u_mux .Y
  `define OCC_B_CLOCK dut.\u_occ_b.u_mux.u_mux .Y
`endif

  int window;

  occ_pulse_monitor #(.NAME("occ_a"), .PLL_HIGH(0.4706)) monitor_a (
    .clock  (`OCC_A_CLOCK),
    .window (window)
  );

  occ_pulse_monitor #(.NAME("occ_b"), .PLL_HIGH(0.640)) monitor_b (
    .clock  (`OCC_B_CLOCK),
    .window (window)
  );

  // One gate of each unit and clock, chosen from the netlist when it is
  // written. Each gate's enable is held by the bench, because no reset is
  // applied and the natural enables stay unknown.
  logic gate_enable;

  `include "occ_gates.svh"

  task automatic report_gates();
    string suffix;
    string names [3];
    int    bad;
    int    passed;
    int    expected;
    int    other;
    real   shortest;
    real   longest;
    real   latest;
    string misses;
    string widths;
    string figure;

    if ($value$plusargs("corner=%s", suffix)) begin
      suffix = {"_", suffix};
    end else begin
      suffix = "";
    end
    names = '{"gated_shift", "gated_capture", "gated_mode_change"};
    for (int item = GATED_SHIFT; item <= GATED_MODE_CHANGE; item++) begin
      bad      = 0;
      passed   = 0;
      expected = 0;
      other    = 0;
      shortest = 1.0e9;
      longest  = 0.0;
      latest   = 0.0;
      misses   = "";
      judge_gates(item, bad, passed, expected, other, shortest, longest, latest, misses);
      if (longest > 0.0) begin
        widths = $sformatf("high %.1f to %.1f ps, rising at most %.1f ps after", shortest * 1000.0, longest * 1000.0,
                           latest * 1000.0);
      end else begin
        widths = "";
      end
      case (item)
        GATED_SHIFT: begin
          figure = $sformatf("%0d gates, shifts of %0d scan_clk pulses: %0d expected, %0d passed full width, %0d other pulses; ",
                             GATES, SHIFT_PULSES, expected, passed, other);
          if (widths != "") begin
            figure = {figure, widths, " scan_clk"};
          end else begin
            figure = {figure, "no pulse matched"};
          end
        end
        GATED_CAPTURE: begin
          figure = $sformatf("%0d gates, enable high then low: %0d pulses expected, %0d passed full width, %0d other pulses or edges; ",
                             GATES, expected, passed, other);
          if (widths != "") begin
            figure = {figure, "PLL ", widths, " the OCC output"};
          end else begin
            figure = {figure, "no PLL pulse matched"};
          end
        end
        default:       figure = $sformatf("%0d gates: %0d scan_en changes, %0d clean, %0d edges or runts",
                                          GATES, expected, passed, other);
      endcase
      if (bad > 0) begin
        figure = {figure, ";", misses};
      end
      $display("ITEM occ_sim.%s%s %s %s", names[item], suffix, (bad == 0 && GATES > 0) ? "pass" : "miss", figure);
    end
  endtask

  // PLL clocks
  initial begin
    core_clk = 1'b0;
    forever #0.470588 core_clk = !core_clk;
  end

  initial begin
    rx_clk = 1'b0;
    #0.3;
    forever #0.640 rx_clk = !rx_clk;
  end

  // The sequence keeps the tester's rules. scan_clk is low at every change
  // of test_mode or scan_en, scan_en rises at least 4 rx periods after
  // test_mode, each capture lasts at least 7 rx periods, and test_mode falls
  // before scan_en on the way out.
  task automatic shift();
    #5;
    for (int pulse = 0; pulse < SHIFT_PULSES; pulse++) begin
      scan_clk = 1'b1;
      #5;
      scan_clk = 1'b0;
      #5;
    end
  endtask

  // The ref and cfg registers take one scan_clk pulse in each capture,
  // which the OCCs must not pass.
  task automatic capture();
    #10;
    scan_clk = 1'b1;
    #5;
    scan_clk = 1'b0;
    #5;
  endtask

  initial begin
    {rx_tdata, rx_tkeep, rx_tlast, rx_tvalid, rx_tdest, rx_tuser} = '0;
    {mem_awready, mem_wready, mem_bresp, mem_bvalid, mem_arready} = '0;
    {mem_rdata, mem_rresp, mem_rlast, mem_rvalid, tx_tready} = '0;
    {st_time, reg_req, reg_we, reg_addr, reg_wdata} = '0;
    {core_rst_n, rx_rst_n, ref_rst_n, cfg_rst_n} = '1;
    ref_clk     = 1'b0;
    cfg_clk     = 1'b0;
    scan_clk    = 1'b0;
    scan_in     = '0;
    test_mode   = 1'b0;
    scan_en     = 1'b0;
    gate_enable = 1'b0;

    window = STARTUP;
    #5;
    window = FUNC;
    #25;

    window = ENTRY;
    test_mode = 1'b1;
    #6;
    window = SETTLED;
    #14;

    window = SHIFT_1;
    scan_en = 1'b1;
    shift();
    gate_enable = 1'b1;
    #3;

    window = CAPTURE_1;
    scan_en = 1'b0;
    capture();

    window = SHIFT_2;
    scan_en = 1'b1;
    #3;
    gate_enable = 1'b0;
    shift();

    window = CAPTURE_2;
    scan_en = 1'b0;
    capture();

    window = SHIFT_3;
    scan_en = 1'b1;
    shift();

    // After test_mode falls, scan_en still holds the watched gates open on a
    // running core_clk. It falls in a high phase, so that each gate must
    // close without a runt.
    window = EXIT;
    test_mode = 1'b0;
    #5;
    @(posedge core_clk);
    #0.2;
    scan_en = 1'b0;
    #5;
    window = FUNC_2;
    #25;

    monitor_a.report();
    monitor_b.report();
    report_gates();
    $display("END");
    $finish;
  end

endmodule
