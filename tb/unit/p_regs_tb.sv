// ============================================================================
// p_regs_tb.sv
// Register port protocol, map and reset behaviour
// ============================================================================

`timescale 1ns / 1ps

module p_regs_tb;

  import fsync_pkg::*;

  logic cfg_clk = 1'b0;
  logic core_clk = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic core_rst_n = 1'b0;
  int   errors = 0;

  always #5 cfg_clk = !cfg_clk;
  always #0.470588 core_clk = !core_clk;

  // ==========================================================================
  // Resets as in the top
  // ==========================================================================

  logic cfg_rst;
  logic core_rst_cfg;
  logic core_rst_raw;
  logic core_rst_stage;
  logic core_rst;
  logic cfg_rst_core;

  fsync_rst_sync u_cfg_rst (.clk(cfg_clk), .rst_n_in(cfg_rst_n), .test_mode(1'b0), .rst(cfg_rst));
  fsync_rst_sync #(.PEER_COPY(1'b1)) u_core_rst_cfg (.clk(cfg_clk), .rst_n_in(core_rst_n), .test_mode(1'b0), .rst(core_rst_cfg));
  fsync_rst_sync u_core_rst (.clk(core_clk), .rst_n_in(core_rst_n), .test_mode(1'b0), .rst(core_rst_raw));
  fsync_rst_sync #(.PEER_COPY(1'b1)) u_cfg_rst_core (.clk(core_clk), .rst_n_in(cfg_rst_n), .test_mode(1'b0), .rst(cfg_rst_core));

  always_ff @(posedge core_clk) begin
    core_rst_stage <= core_rst_raw;
    core_rst       <= core_rst_stage;
  end

  // ==========================================================================
  // Unit
  // ==========================================================================

  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        ctx_wen;
  logic [4:0]  ctx_waddr;
  logic [91:0] ctx_wdata;
  logic [91:0] ctx_wmask;
  logic [39:6] cr_ring_base;
  logic [4:0]  cr_ring_log2;
  logic [31:0] cr_flow_enable;
  logic [4:0]  fs_view_flow;
  logic [13:0] fs_view_status;
  logic        ev_slice = 1'b0;
  logic        ev_frame_ready = 1'b0;
  logic [2:0]  ev_frames_dropped = '0;
  logic        ev_frame_sent = 1'b0;
  logic        ev_repeat = 1'b0;
  logic        ev_tick_late = 1'b0;
  logic        ev_protocol_error = 1'b0;
  logic        ev_mem_werr = 1'b0;
  logic        ev_mem_rerr = 1'b0;
  logic        scan_en = 1'b0;

  fsync_regs #(.NUM_FLOWS(32)) u_regs (
    .cfg_clk           (cfg_clk),
    .cfg_rst           (cfg_rst),
    .core_rst_cfg      (core_rst_cfg),
    .reg_req           (reg_req),
    .reg_we            (reg_we),
    .reg_addr          (reg_addr[15:2]),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .ctx_wen           (ctx_wen),
    .ctx_waddr         (ctx_waddr),
    .ctx_wdata         (ctx_wdata),
    .ctx_wmask         (ctx_wmask),
    .clk               (core_clk),
    .rst               (core_rst),
    .scan_en           (scan_en),
    .cfg_rst_core      (cfg_rst_core),
    .cr_ring_base      (cr_ring_base),
    .cr_ring_log2      (cr_ring_log2),
    .cr_flow_enable    (cr_flow_enable),
    .core_time_valid   (1'b1),
    .fs_view_flow      (fs_view_flow),
    .fs_view_status    (fs_view_status),
    .ev_slice          (ev_slice),
    .ev_frame_ready    (ev_frame_ready),
    .ev_frames_dropped (ev_frames_dropped),
    .ev_frame_sent     (ev_frame_sent),
    .ev_repeat         (ev_repeat),
    .ev_tick_late      (ev_tick_late),
    .ev_protocol_error (ev_protocol_error),
    .ev_mem_werr       (ev_mem_werr),
    .ev_mem_rerr       (ev_mem_rerr)
  );

  // slot table view with one register, as slots may have it
  always_ff @(posedge core_clk) begin
    fs_view_status <= 14'(fs_view_flow) * 14'd3 + 14'd1;
  end

  // context writes seen on the cfg side
  int          ctx_writes;
  logic [4:0]  last_ctx_addr;
  logic [91:0] last_ctx_data;
  logic [91:0] last_ctx_mask;

  always @(posedge cfg_clk) begin
    if (ctx_wen) begin
      ctx_writes++;
      last_ctx_addr = ctx_waddr;
      last_ctx_data = ctx_wdata & ctx_wmask;
      last_ctx_mask = ctx_wmask;
    end
  end

  // one acknowledge per request
  always @(negedge cfg_clk) begin
    if (reg_ack && !reg_req) begin
      $display("ERROR: reg_ack without a request at %0t", $time);
      errors++;
    end
  end

  // The core copy of a request changes only in the cycle after the request
  // is taken, and the cfg copy of FLOW_ENABLE only with the acknowledge of
  // its write or in a reset. Both hold data from the other clock, so a load
  // at another time would sample it while it may change.
  logic [38:0] core_request_seen;
  logic        core_request_taken;
  logic [31:0] shadow_seen;
  logic        shadow_reset;

  always @(negedge core_clk) begin
    if (core_request_seen !== {u_regs.core_we, u_regs.core_word, u_regs.core_wdata} && !core_request_taken) begin
      $display("ERROR: core copy of the request changed before it was taken at %0t", $time);
      errors++;
    end
    core_request_seen  = {u_regs.core_we, u_regs.core_word, u_regs.core_wdata};
    core_request_taken = u_regs.core_request_load;
  end

  always @(negedge cfg_clk) begin
    if (shadow_seen !== u_regs.enable_shadow && !reg_ack && !shadow_reset && !cfg_rst && !core_rst_cfg) begin
      $display("ERROR: cfg copy of FLOW_ENABLE changed without an acknowledge at %0t", $time);
      errors++;
    end
    shadow_seen  = u_regs.enable_shadow;
    shadow_reset = cfg_rst || core_rst_cfg;
  end

  // ==========================================================================
  // Clock gates
  // ==========================================================================

  // Every gate is open in every cycle of its clock while scan_en is high.
  localparam int CORE_GATES = 5 + 2 * NUM_COUNTERS;

  logic [CORE_GATES-1:0] core_gate_clk;
  logic [1:0]            cfg_gate_clk;
  int                    core_edges = 0;
  int                    cfg_edges = 0;
  int                    core_gate_edges [CORE_GATES];
  int                    cfg_gate_edges [2];

  assign core_gate_clk[0] = u_regs.core_request_clk;
  assign core_gate_clk[1] = u_regs.ring_base_low_clk;
  assign core_gate_clk[2] = u_regs.ring_base_high_clk;
  assign core_gate_clk[3] = u_regs.flow_enable_clk;
  assign core_gate_clk[4] = u_regs.pick_clk;
  assign cfg_gate_clk[0]  = u_regs.enable_shadow_clk;
  assign cfg_gate_clk[1]  = u_regs.ctx_write_clk;

  for (genvar i = 0; i < NUM_COUNTERS; i++) begin : gen_counter_clk
    assign core_gate_clk[5 + i]                = u_regs.gen_counter_low[i].counter_low_clk;
    assign core_gate_clk[5 + NUM_COUNTERS + i] = u_regs.gen_counter_high[i].counter_high_clk;
  end

  for (genvar g = 0; g < CORE_GATES; g++) begin : gen_core_gate_edges
    initial core_gate_edges[g] = 0;
    always @(posedge core_gate_clk[g]) begin
      if (scan_en) core_gate_edges[g]++;
    end
  end

  for (genvar g = 0; g < 2; g++) begin : gen_cfg_gate_edges
    initial cfg_gate_edges[g] = 0;
    always @(posedge cfg_gate_clk[g]) begin
      if (scan_en) cfg_gate_edges[g]++;
    end
  end

  always @(posedge core_clk) begin
    if (scan_en) core_edges++;
  end

  always @(posedge cfg_clk) begin
    if (scan_en) cfg_edges++;
  end

  task automatic check_gates_open();
    @(negedge core_clk);
    scan_en = 1'b1;
    repeat (3) @(posedge cfg_clk);
    @(negedge core_clk);
    scan_en = 1'b0;
    for (int g = 0; g < CORE_GATES; g++) begin
      if (core_gate_edges[g] != core_edges) begin
        $display("ERROR: core gate %0d gave %0d edges in %0d shift cycles", g, core_gate_edges[g], core_edges);
        errors++;
      end
    end
    for (int g = 0; g < 2; g++) begin
      if (cfg_gate_edges[g] != cfg_edges) begin
        $display("ERROR: cfg gate %0d gave %0d edges in %0d shift cycles", g, cfg_gate_edges[g], cfg_edges);
        errors++;
      end
    end
  endtask

  // ==========================================================================
  // Register driver
  // ==========================================================================

  // Signals change at the falling edge, and reg_req stays high when the
  // next request follows at once.
  int last_cycles;

  task automatic access(input bit we, input logic [15:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata, input bit keep_req = 1'b0);
    int cycles;
    reg_req   = 1'b1;
    reg_we    = we;
    reg_addr  = addr;
    reg_wdata = wdata;
    cycles    = 0;
    do begin
      @(negedge cfg_clk);
      cycles++;
      if (cycles > 200) begin
        $display("ERROR: no acknowledge for address %h", addr);
        errors++;
        break;
      end
    end while (!reg_ack);
    rdata       = reg_rdata;
    last_cycles = cycles;
    @(negedge cfg_clk);
    if (reg_ack) begin
      $display("ERROR: reg_ack held for two cycles at address %h", addr);
      errors++;
    end
    if (!keep_req) begin
      reg_req = 1'b0;
    end
  endtask

  task automatic check_read(input logic [15:0] addr, input logic [31:0] expected, input bit keep_req = 1'b0);
    logic [31:0] data;
    access(1'b0, addr, '0, data, keep_req);
    if (data !== expected) begin
      $display("ERROR: read %h gave %h, expected %h", addr, data, expected);
      errors++;
    end
  endtask

  task automatic write(input logic [15:0] addr, input logic [31:0] data, input bit keep_req = 1'b0);
    logic [31:0] unused;
    access(1'b1, addr, data, unused, keep_req);
    if (unused !== 32'd0) begin
      $display("ERROR: write %h returned data %h", addr, unused);
      errors++;
    end
  endtask

  task automatic pulse_event(ref logic signal, input int count);
    repeat (count) begin
      @(negedge core_clk);
      signal = 1'b1;
      @(negedge core_clk);
      signal = 1'b0;
    end
  endtask

  // ==========================================================================
  // Core reset against a request in progress
  // ==========================================================================

  // The cfg copy of the core reset is asserted asynchronously and reaches
  // each register of the answer logic on its own routed net. The net into
  // user_wait is modelled as 150 ps later than the others: when the copy
  // rises less than that before edge k, user_wait keeps its value over the
  // edge, because its flop still sees the copy low there. The model acts at
  // edge k only, where the answer cannot be back yet and nothing but the
  // reset can change user_wait. A user_wait loaded from a copy registered
  // on cfg_clk does not change at edge k in any case, so the hold then
  // changes nothing.
  localparam real RESET_COPY_SKEW_NS = 0.15;

  bit      reset_copy_skew = 1'b0;
  realtime reset_copy_rose = -1.0;
  realtime edge_k = -1.0;
  logic    user_wait_held;

  always @(posedge core_rst_cfg) reset_copy_rose = $realtime;

  always @(posedge cfg_clk) begin
    if (reset_copy_skew && $realtime - edge_k < 0.001 && edge_k - $realtime < 0.001
        && $realtime - reset_copy_rose < RESET_COPY_SKEW_NS) begin
      user_wait_held = u_regs.user_wait;
      force u_regs.user_wait = user_wait_held;
      @(negedge cfg_clk);
      release u_regs.user_wait;
    end
  end

  // A read of CORE_STATUS is waiting at the core when core_rst_n falls at
  // offset ns from edge k, the edge after the request is handed over. The
  // requester raises a write of CTX_PHASE of flow 3 in the cycle after it
  // samples reg_ack. The read must be acknowledged once, with 0 and
  // ERROR.core_reset_access when the reset cut it, and the write must reach
  // the context macro.
  task automatic core_reset_in_request(input real offset, input logic [31:0] phase);
    string       where = $sformatf("core reset %0.2f ns from edge k", offset);
    int          cycles = 0;
    int          read_edge;
    int          writes_before = ctx_writes;
    logic [31:0] read_data;
    logic [31:0] error_value;

    // read handed over at the edge before k
    @(negedge cfg_clk);
    reg_req   = 1'b1;
    reg_we    = 1'b0;
    reg_addr  = REG_CORE_STATUS;
    reg_wdata = '0;
    @(posedge cfg_clk iff u_regs.user_wait);
    edge_k = $realtime + 10.0;

    fork
      begin
        #(10.0 + offset);
        core_rst_n = 1'b0;
        #100;
        core_rst_n = 1'b1;
      end
      begin
        do begin
          @(posedge cfg_clk);
          cycles++;
        end while (!reg_ack && cycles < 100);
        read_data = reg_rdata;
        read_edge = cycles;

        // the write follows at once
        @(negedge cfg_clk);
        reg_we    = 1'b1;
        reg_addr  = REG_CTX_BASE + 16'h0030 + 16'h8;
        reg_wdata = phase;
        do begin
          @(posedge cfg_clk);
          cycles++;
        end while (!reg_ack && cycles < 200);
        @(negedge cfg_clk);
        reg_req = 1'b0;
        if (cycles >= 100) begin
          $display("ERROR: %s: no acknowledge", where);
          errors++;
        end else if (cycles == read_edge + 1) begin
          $display("ERROR: %s: the read was acknowledged at two edges in a row", where);
          errors++;
        end
      end
    join

    // after the reset
    repeat (6) @(negedge cfg_clk);
    if (ctx_writes != writes_before + 1 || last_ctx_addr != 5'd3 || last_ctx_data != {16'd0, phase[29:0], 46'd0}) begin
      $display("ERROR: %s: the CTX_PHASE write of flow 3 was not made (%0d context writes)", where, ctx_writes - writes_before);
      errors++;
    end
    access(1'b0, REG_ERROR, '0, error_value);
    if (read_data == 32'd0 && error_value != 32'd2 || read_data == 32'd1 && error_value != 32'd0 || read_data > 32'd1) begin
      $display("ERROR: %s: CORE_STATUS read %h with ERROR %h", where, read_data, error_value);
      errors++;
    end
    write(REG_ERROR, 32'd7);
    check_read(REG_RING_SIZE, 32'(RING_LOG2_MIN));
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    #100;
    cfg_rst_n  = 1'b1;
    core_rst_n = 1'b1;
    repeat (4) @(negedge cfg_clk);

    // cfg registers answer in two cycles
    check_read(REG_ID, ID_VALUE, 1'b1);
    if (last_cycles != 2) begin
      $display("ERROR: ID answered after %0d cycles", last_cycles);
      errors++;
    end
    check_read(REG_CONFIG, 32'd32, 1'b1);
    check_read(REG_ERROR, 32'd0);

    // core registers through the handshake
    check_read(REG_RING_SIZE, 32'(RING_LOG2_MIN));
    $display("core read answered after %0d cfg cycles", last_cycles);
    if (last_cycles < 4 || last_cycles > 9) begin
      $display("ERROR: core read latency %0d", last_cycles);
      errors++;
    end
    write(REG_RING_SIZE, 32'd25, 1'b1);
    check_read(REG_RING_SIZE, 32'd21, 1'b1);
    write(REG_RING_SIZE, 32'd5, 1'b1);
    check_read(REG_RING_SIZE, 32'(RING_LOG2_MIN), 1'b1);
    write(REG_RING_SIZE, 32'd13, 1'b1);
    check_read(REG_RING_SIZE, 32'(RING_LOG2_MIN), 1'b1);
    // a write keeps bits [4:0] only, so bits above them neither clamp nor add
    write(REG_RING_SIZE, 32'h0000_0031, 1'b1);
    check_read(REG_RING_SIZE, 32'd17, 1'b1);
    write(REG_RING_SIZE, 32'hFFFF_FFEF, 1'b1);
    check_read(REG_RING_SIZE, 32'd15, 1'b1);
    write(REG_RING_SIZE, 32'hFFFF_FFE5, 1'b1);
    check_read(REG_RING_SIZE, 32'(RING_LOG2_MIN), 1'b1);
    write(REG_RING_SIZE, 32'd16);
    check_read(REG_RING_SIZE, 32'd16);
    write(REG_RING_BASE_LO, 32'hFFFF_FFFF);
    write(REG_RING_BASE_HI, 32'h0000_01A5);
    check_read(REG_RING_BASE_LO, 32'hFFFF_FFC0);
    check_read(REG_RING_BASE_HI, 32'h0000_00A5);
    if (cr_ring_base !== 34'h2_97FF_FFFF || cr_ring_log2 !== 5'd16) begin
      $display("ERROR: core settings %h %0d", cr_ring_base, cr_ring_log2);
      errors++;
    end

    // enables are applied before the acknowledge
    write(REG_FLOW_ENABLE, 32'h0000_0005);
    if (cr_flow_enable !== 32'h0000_0005) begin
      $display("ERROR: FLOW_ENABLE not applied at the acknowledge");
      errors++;
    end
    check_read(REG_FLOW_ENABLE, 32'h0000_0005);

    // ring registers are refused while a flow is enabled
    write(REG_RING_SIZE, 32'd14);
    check_read(REG_RING_SIZE, 32'd16);
    check_read(REG_ERROR, 32'd1);
    write(REG_ERROR, 32'd1);

    // context writes, refused for an enabled flow
    ctx_writes = 0;
    write(REG_CTX_BASE + 16'h0000, 32'h1234_5678);
    check_read(REG_ERROR, 32'd1);
    if (ctx_writes != 0) begin
      $display("ERROR: context write to an enabled flow reached the macro");
      errors++;
    end
    write(REG_ERROR, 32'd1);
    check_read(REG_ERROR, 32'd0);
    write(REG_CTX_BASE + 16'h0010 + 16'h8, 32'hFFFF_FFFF);
    if (ctx_writes != 1 || last_ctx_addr != 5'd1 || last_ctx_mask != {16'd0, {30{1'b1}}, 46'd0}
        || last_ctx_data != {16'd0, {30{1'b1}}, 46'd0}) begin
      $display("ERROR: phase write of flow 1 wrong: %0d %0d %h %h", ctx_writes, last_ctx_addr,
               last_ctx_data, last_ctx_mask);
      errors++;
    end
    write(REG_CTX_BASE + 16'h01F0 + 16'hC, 32'hABCD_1234);
    if (ctx_writes != 2 || last_ctx_addr != 5'd31 || last_ctx_mask != {{16{1'b1}}, 76'd0}
        || last_ctx_data != {16'h1234, 76'd0}) begin
      $display("ERROR: guard write of flow 31 wrong");
      errors++;
    end
    check_read(REG_CTX_BASE + 16'h0010, 32'd0);
    check_read(REG_ERROR, 32'd0);

    // unmapped addresses
    check_read(16'h0030, 32'd0);
    check_read(REG_ERROR, 32'd4);
    check_read(16'h1200, 32'd0);
    write(REG_ERROR, 32'd4);
    check_read(REG_ERROR, 32'd0);

    // counters, status and the slot table view
    fork
      pulse_event(ev_slice, 5);
      pulse_event(ev_repeat, 2);
    join
    @(negedge core_clk);
    ev_frames_dropped = 3'd3;
    ev_mem_werr       = 1'b1;
    ev_mem_rerr       = 1'b1;
    @(negedge core_clk);
    ev_frames_dropped = 3'd0;
    ev_mem_werr       = 1'b0;
    ev_mem_rerr       = 1'b0;
    check_read(REG_CNT_BASE + 16'h00, 32'd5);
    check_read(REG_CNT_BASE + 16'h08, 32'd3);
    check_read(REG_CNT_BASE + 16'h10, 32'd2);
    check_read(REG_CNT_BASE + 16'h1C, 32'd2);
    check_read(REG_CORE_STATUS, 32'd7);
    write(REG_CORE_STATUS, 32'd2);
    check_read(REG_CORE_STATUS, 32'd5);
    check_read(REG_FLOW_STATUS + 16'h1C, 32'd22);

    // counting through the 16-bit split, with reads while it counts
    begin
      logic [31:0] previous;
      logic [31:0] value;
      previous = 32'd5;
      fork
        begin
          @(negedge core_clk);
          ev_slice = 1'b1;
          repeat (70000) @(negedge core_clk);
          ev_slice = 1'b0;
        end
        begin
          repeat (12) begin
            #5000;
            access(1'b0, REG_CNT_BASE, '0, value);
            if (value < previous || value > 32'd70005) begin
              $display("ERROR: CNT_SLICES read %0d after %0d while counting", value, previous);
              errors++;
            end
            previous = value;
          end
        end
      join
      check_read(REG_CNT_BASE, 32'd70005);
    end

    // a core reset answers core registers with zero and an error
    core_rst_n = 1'b0;
    #100;
    check_read(REG_RING_SIZE, 32'd0);
    check_read(REG_ERROR, 32'd2);
    check_read(REG_ID, ID_VALUE);
    core_rst_n = 1'b1;
    #50;
    check_read(REG_RING_SIZE, 32'(RING_LOG2_MIN));
    check_read(REG_FLOW_ENABLE, 32'd0);
    check_read(REG_CNT_BASE + 16'h00, 32'd0);
    write(REG_ERROR, 32'd7);

    // a cfg reset clears the enables and locks the context until the core
    // has acknowledged it
    write(REG_FLOW_ENABLE, 32'hFFFF_FFFF);
    cfg_rst_n = 1'b0;
    #100;
    if (cr_flow_enable !== 32'd0) begin
      $display("ERROR: cfg reset left flows enabled");
      errors++;
    end
    @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    ctx_writes = 0;
    write(REG_CTX_BASE + 16'h0020, 32'h1);
    check_read(REG_ERROR, 32'd1);
    check_read(REG_FLOW_ENABLE, 32'd0);
    write(REG_CTX_BASE + 16'h0020, 32'h1);
    if (ctx_writes != 1) begin
      $display("ERROR: context write after the core acknowledged the cfg reset was refused");
      errors++;
    end
    check_read(REG_ERROR, 32'd1);
    write(REG_ERROR, 32'd7);

    // a core reset 0.1 ns before edge k, then offsets from edge k - 1 to k + 3
    reset_copy_skew = 1'b1;
    core_reset_in_request(-0.1, 32'h0123_4567);
    for (int edge_index = -1; edge_index < 4; edge_index++) begin
      real fine[7] = '{-0.3, -0.14, -0.05, -0.01, 0.01, 0.1, 5.0};
      foreach (fine[i]) begin
        if (edge_index >= 0 || fine[i] > 0.0) core_reset_in_request(10.0 * edge_index + fine[i], 32'h0000_0100 + 32'(8 * edge_index + i));
      end
    end
    reset_copy_skew = 1'b0;

    check_gates_open();

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #400000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
