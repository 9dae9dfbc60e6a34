// ============================================================================
// xcheck_tb.sv
// Control outputs known after reset, four-state
// ============================================================================

`timescale 1ns/1ps

module xcheck_tb;

  `include "fsync_ports.svh"

  localparam int     OUTPUTS      = 10;
  localparam real    RESET_LENGTH = 100.0;
  localparam real    WATCH        = 1500.0;
  localparam real    SAMPLE       = 0.05;
  localparam int     REG_WAIT     = 50;
  localparam int     RX_WAIT      = 200;

  // Station time starts at 1 s. Flow 0 ticks every 2 us at phase 1,350 ns,
  // so its first tick falls 1,350 ns into the run, well after its frame is
  // stored. The period has 16 fraction bits.
  localparam longint STATION_BASE = 64'd1_000_000_000;
  localparam longint PERIOD       = 64'd2000 << 16;
  localparam int     PHASE        = 1350;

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
  // Station time
  // ==========================================================================

  always @(negedge ref_clk) begin
    st_time <= STATION_BASE + 64'($rtoi($realtime));
  end

  // ==========================================================================
  // Memory slave
  // ==========================================================================

  // Address and data are always ready. A write response follows each burst
  // once both its address and its last beat are in, and read bursts return
  // in order, one beat per cycle. Inputs change on the falling edge.
  int          aw_count = 0;
  int          w_count  = 0;
  int          b_count  = 0;
  int          r_beat   = 0;
  int          ar_head  = 0;
  int          ar_tail  = 0;
  int          ar_beats [16];
  realtime     write_seen = -1.0;
  realtime     egress_seen = -1.0;
  logic [31:0] error_bits  = 'x;

  always @(posedge core_clk) begin
    if (mem_awvalid === 1'b1 && mem_awready) aw_count++;
    if (mem_wvalid === 1'b1 && mem_wready && mem_wlast === 1'b1) w_count++;
    if (mem_bvalid && mem_bready === 1'b1) b_count++;
    if (mem_arvalid === 1'b1 && mem_arready) begin
      ar_beats[ar_tail % 16] = int'(mem_arlen) + 1;
      ar_tail++;
    end
    if (mem_rvalid && mem_rready === 1'b1) begin
      r_beat++;
      if (r_beat == ar_beats[ar_head % 16]) begin
        r_beat = 0;
        ar_head++;
      end
    end
    if (mem_wvalid === 1'b1 && write_seen < 0.0) write_seen = $realtime;
    if (tx_tvalid === 1'b1 && egress_seen < 0.0) egress_seen = $realtime;
  end

  always @(negedge core_clk) begin
    mem_bvalid <= b_count < aw_count && b_count < w_count;
    mem_rvalid <= ar_head != ar_tail;
    mem_rlast  <= ar_head != ar_tail && r_beat == ar_beats[ar_head % 16] - 1;
    mem_rdata  <= {8{32'h5a5a_0000 + 32'(r_beat)}};
  end

  // ==========================================================================
  // Control outputs
  // ==========================================================================

  logic [OUTPUTS-1:0] control;
  logic [OUTPUTS-1:0] judged;
  string              names [OUTPUTS];
  string              valids [OUTPUTS];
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
    names  = '{"rx_tready", "mem_awvalid", "mem_wvalid", "mem_wlast", "mem_bready",
               "mem_arvalid", "mem_rready", "tx_tvalid", "tx_tlast", "reg_ack"};
    valids = '{"", "", "", "mem_wvalid", "", "", "", "", "tx_tvalid", ""};
  end

  // ==========================================================================
  // Reset and watch
  // ==========================================================================

  // Every flop and memory starts unknown. All four resets are held for
  // 100 ns, the shortest reset allowed, with the other inputs idle and known.
  // The outputs are watched from the release on, while flow 0 is configured
  // and one frame passes to memory and out of the egress.
  initial begin
    {rx_tdata, rx_tkeep, rx_tlast, rx_tvalid, rx_tdest, rx_tuser} = '0;
    {mem_bresp, mem_bvalid} = '0;
    {mem_rdata, mem_rresp, mem_rlast, mem_rvalid} = '0;
    {reg_req, reg_we, reg_addr, reg_wdata} = '0;
    {core_rst_n, rx_rst_n, ref_rst_n, cfg_rst_n} = '0;
    mem_awready = 1'b1;
    mem_wready  = 1'b1;
    mem_arready = 1'b1;
    tx_tready   = 1'b1;
    st_time     = STATION_BASE;
    scan_clk    = 1'b0;
    scan_in     = '0;
    test_mode   = 1'b0;
    scan_en     = 1'b0;
    for (int index = 0; index < OUTPUTS; index++) begin
      first_unknown[index] = -1.0;
      samples[index] = 0;
    end

    #(RESET_LENGTH);
    {core_rst_n, rx_rst_n, ref_rst_n, cfg_rst_n} = '1;

    fork
      watch();
      one_frame();
    join

    $display("note: first mem_wvalid at %0.1f ns, first tx_tvalid at %0.1f ns (-1 if never)",
             write_seen, egress_seen);
    for (int index = OUTPUTS - 1; index >= 0; index--) begin
      if (samples[index] == 0) begin
        $display("ITEM xcheck.%s miss never judged, %s stayed low from %0.0f to %0.0f ns",
                 names[OUTPUTS - 1 - index], valids[OUTPUTS - 1 - index], RESET_LENGTH, RESET_LENGTH + WATCH);
      end else if (first_unknown[index] < 0.0) begin
        $display("ITEM xcheck.%s pass known in all %0d samples judged from %0.0f to %0.0f ns",
                 names[OUTPUTS - 1 - index], samples[index], RESET_LENGTH, RESET_LENGTH + WATCH);
      end else begin
        $display("ITEM xcheck.%s miss unknown at %0.3f ns, %0.3f ns after the resets were released",
                 names[OUTPUTS - 1 - index], first_unknown[index], first_unknown[index] - RESET_LENGTH);
      end
    end
    if (error_bits === 32'h0) begin
      $display("ITEM xcheck.configuration pass ERROR read 0x%08x after the configuration", error_bits);
    end else begin
      $display("ITEM xcheck.configuration miss ERROR read 0x%08x after the configuration", error_bits);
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

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  // Every wait gives up after a bounded number of cycles, so the run always
  // ends.
  logic [31:0] read_data;

  task automatic register_access(input logic write, input logic [15:0] address,
                                 input logic [31:0] data);
    int waited;
    @(negedge cfg_clk);
    reg_req   = 1'b1;
    reg_we    = write;
    reg_addr  = address;
    reg_wdata = data;
    waited    = 0;
    do begin
      @(negedge cfg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < REG_WAIT);
    read_data = reg_rdata;
    reg_req = 1'b0;
    reg_we  = 1'b0;
    if (reg_ack !== 1'b1) begin
      $display("note: register access 0x%04x was not acknowledged", address);
    end
  endtask

  task automatic rx_beat(input logic [4:0] flow, input logic [1:0] marks, input logic last,
                         input logic [255:0] data);
    int   waited;
    logic accepted;
    @(negedge rx_clk);
    rx_tvalid = 1'b1;
    rx_tdata  = data;
    rx_tkeep  = '1;
    rx_tlast  = last;
    rx_tdest  = flow;
    rx_tuser  = marks;
    waited    = 0;
    do begin
      @(posedge rx_clk);
      waited++;
    end while (rx_tready !== 1'b1 && waited < RX_WAIT);
    accepted = rx_tready === 1'b1;
    @(negedge rx_clk);
    rx_tvalid = 1'b0;
    rx_tlast  = 1'b0;
    if (!accepted) begin
      $display("note: rx beat to flow %0d was not accepted", flow);
    end
  endtask

  // The ingress discards every beat through the first rx_tlast after its
  // reset, so a one-beat slice to the disabled flow 1 goes first. A core
  // register request raised before cfg edge 3 after the core reset is
  // answered with 0, so the CORE_STATUS read is raised at edge 4. It then
  // waits until the core has acknowledged the cfg reset, after which context
  // writes are accepted. A refused write would leave a context word unknown,
  // so ERROR is read at the end and must be 0.
  task automatic one_frame();
    fork
      rx_beat(5'd1, 2'b11, 1'b1, {8{32'h0bad_0001}});
      repeat (4) @(posedge cfg_clk);
    join
    register_access(1'b0, 16'h0024, 32'h0);
    register_access(1'b1, 16'h1000, PERIOD[31:0]);
    register_access(1'b1, 16'h1004, 32'(PERIOD >> 32));
    register_access(1'b1, 16'h1008, PHASE);
    register_access(1'b1, 16'h100c, 32'h0);
    register_access(1'b1, 16'h0020, 32'h1);
    rx_beat(5'd0, 2'b11, 1'b0, {8{32'h1111_0000}});
    rx_beat(5'd0, 2'b00, 1'b1, {8{32'h1111_0001}});
    register_access(1'b0, 16'h0008, 32'h0);
    error_bits = read_data;
  endtask

endmodule
