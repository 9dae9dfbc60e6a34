// ============================================================================
// xcheck_tb.sv
// Control outputs known after reset, four-state
// ============================================================================

`timescale 1ns/1ps

module xcheck_tb;

  `include "fsync_ports.svh"

  localparam int    OUTPUTS      = 10;
  localparam real   RESET_LENGTH = 100.0;
  localparam real   WATCH        = 1000.0;
  localparam real   SAMPLE       = 0.05;

  hoopoe_fsync dut (.*);

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial begin
    core_clk = 1'b0;
    forever #0.470588 core_clk = !core_clk;
  end

  initial begin
    rx_clk = 1'b0;
    #0.2;
    forever #0.640 rx_clk = !rx_clk;
  end

  initial begin
    ref_clk = 1'b0;
    #0.7;
    forever #3.2 ref_clk = !ref_clk;
  end

  initial begin
    cfg_clk = 1'b0;
    #1.1;
    forever #5.0 cfg_clk = !cfg_clk;
  end

  // ==========================================================================
  // Control outputs
  // ==========================================================================

  logic [OUTPUTS-1:0] control;
  logic [OUTPUTS-1:0] judged;
  string              names [OUTPUTS];
  realtime            first_unknown [OUTPUTS];
  int                 samples [OUTPUTS];

  assign control = {rx_tready, mem_awvalid, mem_wvalid, mem_wlast, mem_bready,
                    mem_arvalid, mem_rready, tx_tvalid, tx_tlast, reg_ack};

  // Valid, ready and acknowledge outputs must be known in every cycle. A last
  // mark qualifies a beat, as in the AXI protocol rules, so it is judged only
  // while its valid is high or unknown.
  assign judged = {1'b1, 1'b1, 1'b1, mem_wvalid, 1'b1,
                   1'b1, 1'b1, 1'b1, tx_tvalid, 1'b1};

  initial begin
    names = '{"rx_tready", "mem_awvalid", "mem_wvalid", "mem_wlast", "mem_bready",
              "mem_arvalid", "mem_rready", "tx_tvalid", "tx_tlast", "reg_ack"};
  end

  // ==========================================================================
  // Reset and watch
  // ==========================================================================

  // Every flop and memory starts unknown. All four resets are held for
  // 100 ns, the shortest reset allowed, with the other inputs idle and known.
  // The outputs are watched from the release on, and one register read in
  // the middle makes the cfg and core handshake run.
  initial begin
    {rx_tdata, rx_tkeep, rx_tlast, rx_tvalid, rx_tdest, rx_tuser} = '0;
    {mem_awready, mem_wready, mem_bresp, mem_bvalid, mem_arready} = '0;
    {mem_rdata, mem_rresp, mem_rlast, mem_rvalid, tx_tready} = '0;
    {st_time, reg_req, reg_we, reg_addr, reg_wdata} = '0;
    {core_rst_n, rx_rst_n, ref_rst_n, cfg_rst_n} = '0;
    scan_clk  = 1'b0;
    scan_in   = '0;
    test_mode = 1'b0;
    scan_en   = 1'b0;
    for (int index = 0; index < OUTPUTS; index++) begin
      first_unknown[index] = -1.0;
      samples[index] = 0;
    end

    #(RESET_LENGTH);
    {core_rst_n, rx_rst_n, ref_rst_n, cfg_rst_n} = '1;

    fork
      watch();
      read_register();
    join

    for (int index = OUTPUTS - 1; index >= 0; index--) begin
      if (first_unknown[index] < 0.0) begin
        $display("ITEM xcheck.%s pass known in all %0d samples judged from %0.0f to %0.0f ns",
                 names[OUTPUTS - 1 - index], samples[index], RESET_LENGTH, RESET_LENGTH + WATCH);
      end else begin
        $display("ITEM xcheck.%s miss unknown at %0.3f ns, %0.3f ns after the resets were released",
                 names[OUTPUTS - 1 - index], first_unknown[index], first_unknown[index] - RESET_LENGTH);
      end
    end
    $display("END");
    $finish;
  end

  task automatic watch();
    repeat (int'(WATCH / SAMPLE)) begin
      for (int index = 0; index < OUTPUTS; index++) begin
        if (judged[index] !== 1'b0) begin
          samples[index]++;
          if ($isunknown(control[index]) && first_unknown[index] < 0.0) begin
            first_unknown[index] = $realtime;
          end
        end
      end
      #(SAMPLE);
    end
  endtask

  // The read gives up after 50 cfg cycles, so the watch always ends.
  task automatic read_register();
    int waited;
    #400;
    @(negedge cfg_clk);
    reg_req = 1'b1;
    waited = 0;
    while (reg_ack !== 1'b1 && waited < 50) begin
      @(negedge cfg_clk);
      waited++;
    end
    reg_req = 1'b0;
    if (reg_ack !== 1'b1) begin
      $display("note: the register read was not acknowledged");
    end
  endtask

endmodule
