// ============================================================================
// scan_shift_tb.sv
// Shift a pattern through every scan chain of the netlist
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  `include "fsync_ports.svh"

  localparam int CHAINS     = 16;
  localparam int PATTERN    = 256;
  localparam int MAX_CYCLES = 4096;

  hoopoe_fsync dut (.*);

  // ==========================================================================
  // PLL clocks
  // ==========================================================================

  // Both PLL clocks run in shift, as on the tester. Only the OCC control
  // flops see them once the gates have closed.
  initial begin
    core_clk = 1'b0;
    forever #0.470588 core_clk = !core_clk;
  end

  initial begin
    rx_clk = 1'b0;
    forever #0.640 rx_clk = !rx_clk;
  end

  // ==========================================================================
  // Chain lengths
  // ==========================================================================

  int length [CHAINS];
  int longest;
  int given;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), given)) begin
        $display("FAIL: no length for chain %0d", chain);
        $finish;
      end
      length[chain] = given;
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
    if (longest + PATTERN > MAX_CYCLES) begin
      $display("FAIL: chains of %0d flops exceed the testbench's %0d cycles", longest, MAX_CYCLES);
      $finish;
    end
  end

  // ==========================================================================
  // Shift
  // ==========================================================================

  logic [CHAINS-1:0] shifted_in  [MAX_CYCLES];
  logic [CHAINS-1:0] shifted_out [MAX_CYCLES];
  int cycles;
  int seed;

  initial begin
    // idle ports
    {rx_tdata, rx_tkeep, rx_tlast, rx_tvalid, rx_tdest, rx_tuser} = '0;
    {mem_awready, mem_wready, mem_bresp, mem_bvalid, mem_arready} = '0;
    {mem_rdata, mem_rresp, mem_rlast, mem_rvalid, tx_tready} = '0;
    {st_time, reg_req, reg_we, reg_addr, reg_wdata} = '0;
    {core_rst_n, rx_rst_n, ref_rst_n, cfg_rst_n} = '1;
    ref_clk   = 1'b0;
    cfg_clk   = 1'b0;
    scan_clk  = 1'b0;
    test_mode = 1'b0;
    scan_en   = 1'b0;
    scan_in   = '0;
    seed      = 1;
    void'($value$plusargs("seed=%d", seed));

    // test entry: test_mode first, scan_en after the gates have closed
    #20;
    test_mode = 1'b1;
    #20;
    scan_en = 1'b1;
    #20;

    // The output is sampled while scan_clk is low, before each rising edge,
    // and the next input bit is applied at the same time.
    cycles = longest + PATTERN;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      shifted_out[cycle] = scan_out;
      shifted_in[cycle]  = $random(seed);
      scan_in = shifted_in[cycle];
      #5;
      scan_clk = 1'b1;
      #5;
      scan_clk = 1'b0;
    end

    report();
    $finish;
  end

  // ==========================================================================
  // Compare
  // ==========================================================================

  // A bit that enters a chain of n inverting flops leaves it n edges later,
  // inverted when n is odd. The lockup latch neither inverts nor delays.
  function automatic int mismatches(int chain, int delay, logic invert);
    int count;
    count = 0;
    for (int cycle = delay; cycle < delay + PATTERN; cycle++) begin
      if (shifted_out[cycle][chain] !== (shifted_in[cycle - delay][chain] ^ invert)) begin
        count++;
      end
    end
    return count;
  endfunction

  task automatic report();
    int errors;
    int found;
    for (int chain = 0; chain < CHAINS; chain++) begin
      errors = mismatches(chain, length[chain], length[chain] % 2);
      if (errors == 0) begin
        $display("ITEM scan_shift.chain%0d pass %0d flops, %0d bits shifted through", chain, length[chain], PATTERN);
      end else begin
        // Look for the length that the chain really has, for the report.
        found = -1;
        for (int delay = 1; delay <= longest && found < 0; delay++) begin
          if (mismatches(chain, delay, delay % 2) == 0) begin
            found = delay;
          end
        end
        if (found > 0) begin
          $display("ITEM scan_shift.chain%0d miss %0d of %0d bits wrong, output follows the input after %0d flops, not %0d",
                   chain, errors, PATTERN, found, length[chain]);
        end else begin
          $display("ITEM scan_shift.chain%0d miss %0d of %0d bits wrong, output follows no chain length up to %0d",
                   chain, errors, PATTERN, longest);
        end
      end
    end
    $display("END");
  endtask

endmodule
