// ============================================================================
// fsync_tb.sv
// Self-checking top-level testbench of hoopoe_fsync
// ============================================================================

`timescale 1ns / 1ps

module fsync_tb;

  import fsync_model_pkg::*;

  // ==========================================================================
  // Run settings
  // ==========================================================================

  localparam real RX_PERIOD   = 1.28;
  localparam real REF_PERIOD  = 6.4;
  localparam real CFG_PERIOD  = 10.0;
  localparam real SCAN_PERIOD = 10.0;
  localparam real RESET_NS    = 100.0;

  real    core_period = 0.941176;
  string  test_name = "basic";
  int     seed = 1;
  real    watchdog_us = 400.0;
  int     failures = 0;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic         core_clk = 1'b0;
  logic         rx_clk = 1'b0;
  logic         ref_clk = 1'b0;
  logic         cfg_clk = 1'b0;
  logic         scan_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         rx_rst_n = 1'b0;
  logic         ref_rst_n = 1'b0;
  logic         cfg_rst_n = 1'b0;

  logic [255:0] rx_tdata = '0;
  logic [31:0]  rx_tkeep = '0;
  logic         rx_tlast = 1'b0;
  logic         rx_tvalid = 1'b0;
  logic [4:0]   rx_tdest = '0;
  logic [1:0]   rx_tuser = '0;
  logic         rx_tready;

  logic [39:0]  mem_awaddr;
  logic [7:0]   mem_awlen;
  logic         mem_awvalid;
  logic         mem_awready = 1'b0;
  logic [255:0] mem_wdata;
  logic [31:0]  mem_wstrb;
  logic         mem_wlast;
  logic         mem_wvalid;
  logic         mem_wready = 1'b0;
  logic [1:0]   mem_bresp = '0;
  logic         mem_bvalid = 1'b0;
  logic         mem_bready;
  logic [39:0]  mem_araddr;
  logic [7:0]   mem_arlen;
  logic         mem_arvalid;
  logic         mem_arready = 1'b0;
  logic [255:0] mem_rdata = '0;
  logic [1:0]   mem_rresp = '0;
  logic         mem_rlast = 1'b0;
  logic         mem_rvalid = 1'b0;
  logic         mem_rready;

  logic [255:0] tx_tdata;
  logic [31:0]  tx_tkeep;
  logic         tx_tlast;
  logic         tx_tvalid;
  logic [4:0]   tx_tdest;
  logic [2:0]   tx_tuser;
  logic         tx_tready = 1'b0;

  logic [63:0]  st_time = '0;
  logic         reg_req = 1'b0;
  logic         reg_we = 1'b0;
  logic [15:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;

  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  hoopoe_fsync dut (
    .core_clk    (core_clk),
    .rx_clk      (rx_clk),
    .ref_clk     (ref_clk),
    .cfg_clk     (cfg_clk),
    .scan_clk    (scan_clk),
    .core_rst_n  (core_rst_n),
    .rx_rst_n    (rx_rst_n),
    .ref_rst_n   (ref_rst_n),
    .cfg_rst_n   (cfg_rst_n),
    .rx_tdata    (rx_tdata),
    .rx_tkeep    (rx_tkeep),
    .rx_tlast    (rx_tlast),
    .rx_tvalid   (rx_tvalid),
    .rx_tdest    (rx_tdest),
    .rx_tuser    (rx_tuser),
    .rx_tready   (rx_tready),
    .mem_awaddr  (mem_awaddr),
    .mem_awlen   (mem_awlen),
    .mem_awvalid (mem_awvalid),
    .mem_awready (mem_awready),
    .mem_wdata   (mem_wdata),
    .mem_wstrb   (mem_wstrb),
    .mem_wlast   (mem_wlast),
    .mem_wvalid  (mem_wvalid),
    .mem_wready  (mem_wready),
    .mem_bresp   (mem_bresp),
    .mem_bvalid  (mem_bvalid),
    .mem_bready  (mem_bready),
    .mem_araddr  (mem_araddr),
    .mem_arlen   (mem_arlen),
    .mem_arvalid (mem_arvalid),
    .mem_arready (mem_arready),
    .mem_rdata   (mem_rdata),
    .mem_rresp   (mem_rresp),
    .mem_rlast   (mem_rlast),
    .mem_rvalid  (mem_rvalid),
    .mem_rready  (mem_rready),
    .tx_tdata    (tx_tdata),
    .tx_tkeep    (tx_tkeep),
    .tx_tlast    (tx_tlast),
    .tx_tvalid   (tx_tvalid),
    .tx_tdest    (tx_tdest),
    .tx_tuser    (tx_tuser),
    .tx_tready   (tx_tready),
    .st_time     (st_time),
    .reg_req     (reg_req),
    .reg_we      (reg_we),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ==========================================================================
  // Reporting and random numbers
  // ==========================================================================

  fsync_model model;

  function automatic void fail(string message);
    failures++;
    if (failures <= 60) $display("[%0t] CHECK FAIL: %s", $time, message);
  endfunction

  function automatic void note(string message);
    $display("[%0t] %s", $time, message);
  endfunction

  logic [31:0] random_state = 32'h1234_5678;

  function automatic int unsigned random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low) return low;
    return low + int'(random32() % 32'(high - low + 1));
  endfunction

  function automatic bit chance(int permille);
    return random_range(0, 999) < permille;
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // The test-mode run stops ref_clk and cfg_clk low and drives scan_clk itself.
  bit     ref_clock_on = 1'b1;
  bit     cfg_clock_on = 1'b1;
  bit     scan_clock_free = 1'b1;

  // Set while test_mode is high: the ports are not functional then, so the
  // memory slave and the egress sink stay idle and judge nothing.
  bit     test_active = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    #0.3;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #0.1;
    forever #(RX_PERIOD / 2.0) rx_clk = ~rx_clk;
  end

  initial begin
    #0.7;
    forever #(REF_PERIOD / 2.0) ref_clk = ref_clock_on ? ~ref_clk : 1'b0;
  end

  initial begin
    #1.1;
    forever #(CFG_PERIOD / 2.0) cfg_clk = cfg_clock_on ? ~cfg_clk : 1'b0;
  end

  initial begin
    #2.3;
    forever #(SCAN_PERIOD / 2.0) if (scan_clock_free) scan_clk = ~scan_clk;
  end

  longint  core_cycle = 0;
  longint  rx_cycle = 0;
  realtime core_edge_at = 0;

  always @(posedge core_clk) core_edge_at = $realtime;

  always @(posedge rx_clk) rx_cycle <= rx_cycle + 1;

  // ==========================================================================
  // Register driver
  // ==========================================================================

  localparam int REG_TIMEOUT = 64;

  // Outputs are registered and the resets are released and applied through
  // synchronizers, so a port may finish the cycle in which its reset is
  // asserted. These times mark where each reset started.
  realtime core_reset_at = 0;
  realtime rx_reset_at = 0;
  realtime cfg_reset_at = 0;

  // From an unknown start the OCC synchronizers take a few PLL cycles to
  // open the clock gates, so nothing is judged in the first 50 ns.
  localparam real SETTLE_NS = 50.0;

  function automatic bit core_settled();
    return !core_rst_n && $realtime - core_reset_at > 5.0 * core_period && $realtime > SETTLE_NS;
  endfunction

  function automatic bit rx_blocked();
    return (!rx_rst_n && $realtime - rx_reset_at > 3.0 * RX_PERIOD)
        || (!core_rst_n && $realtime - core_reset_at > 5.0 * RX_PERIOD);
  endfunction

  always @(posedge cfg_clk) begin
    if (!test_active && !cfg_rst_n && reg_ack && $realtime - cfg_reset_at > 2.0 * CFG_PERIOD && $realtime > SETTLE_NS) fail("reg_ack high during cfg reset");
  end

  bit     reg_lock = 0;
  int     reg_cycles_max_cfg = 0;
  int     reg_cycles_max_core = 0;
  bit     reg_timed_out = 0;

  task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output int cycles);
    while (reg_lock) @(posedge cfg_clk);
    reg_lock = 1;
    reg_timed_out = 0;
    @(negedge cfg_clk);
    reg_req <= 1'b1;
    reg_we <= write;
    reg_addr <= address;
    reg_wdata <= data;
    cycles = 0;
    read_data = '0;
    forever begin
      @(posedge cfg_clk);
      cycles++;
      if (reg_ack) begin
        read_data = reg_rdata;
        break;
      end
      if (cycles > REG_TIMEOUT || !cfg_rst_n) begin
        reg_timed_out = 1;
        break;
      end
    end
    @(negedge cfg_clk);
    reg_req <= 1'b0;
    reg_lock = 0;
  endtask

  function automatic bit cfg_register(logic [15:0] address);
    return address < 16'h0010 || address >= 16'h1000;
  endfunction

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    int cycles;
    reg_access(1'b1, address, data, ignored, cycles);
    if (reg_timed_out) fail($sformatf("register write 0x%04x not acknowledged", address));
    if (ignored != 0) fail($sformatf("register write 0x%04x returned read data 0x%08x", address, ignored));
    if (cfg_register(address)) begin
      if (cycles > reg_cycles_max_cfg) reg_cycles_max_cfg = cycles;
    end else if (cycles > reg_cycles_max_core) begin
      reg_cycles_max_core = cycles;
    end
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
    int cycles;
    reg_access(1'b0, address, '0, data, cycles);
    if (reg_timed_out) fail($sformatf("register read 0x%04x not acknowledged", address));
    if (cfg_register(address)) begin
      if (cycles > reg_cycles_max_cfg) reg_cycles_max_cfg = cycles;
    end else if (cycles > reg_cycles_max_core) begin
      reg_cycles_max_core = cycles;
    end
  endtask

  task automatic reg_expect(input logic [15:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    reg_read(address, value);
    if (value !== expected) fail($sformatf("%s: register 0x%04x reads 0x%08x, expected 0x%08x", what, address, value, expected));
  endtask

  // ==========================================================================
  // Station time
  // ==========================================================================

  longint station_ps = 64'd1_000_000_000_000;
  bit     station_run = 1'b1;
  longint station_sampled = 0;
  longint station_seen = 0;

  typedef struct {
    longint core_edge;
    int     flows[$];
  } tick_event_t;

  tick_event_t tick_events[$];

  // The value driven here is sampled by the port register at the next ref
  // edge, so the model sees each value at that edge.
  always @(posedge ref_clk) station_step();

  function automatic void station_step();
    tick_event_t event_record;
    if (trial_open && trial_held_edge < 0 && core_cycle > trial_edge) trial_held_edge = core_cycle;
    station_sampled = st_time;
    if (ref_rst_n && core_rst_n && station_sampled != station_seen) begin
      station_seen = station_sampled;
      void'(model.station(station_sampled));
      if (model.tick_flows.size() > 0) begin
        event_record.core_edge = core_cycle;
        event_record.flows = {};
        while (model.tick_flows.size() > 0) begin
          int flow = model.tick_flows.pop_front();
          decision_t decision = model.tick_decisions.pop_front();
          if (decision == DECIDE_NEW || decision == DECIDE_REPEAT) event_record.flows.push_back(flow);
        end
        if (event_record.flows.size() > 0) tick_events.push_back(event_record);
      end
    end
    if (station_run) station_ps += 64'd6400;
    st_time <= 64'(station_ps / 1000);
  endfunction

  function automatic longint station_now();
    return station_ps / 1000;
  endfunction

  // Places station time at a value and holds it there.
  task automatic station_hold(longint value_ns, int hold_ref_cycles);
    station_run = 1'b0;
    station_ps = value_ns * 1000;
    repeat (hold_ref_cycles) @(posedge ref_clk);
  endtask

  // ==========================================================================
  // Memory slave
  // ==========================================================================

  // write expectation per slice, in the order the writer takes them
  typedef struct {
    int  flow;
    int  uid;
    int  slice;
    int  unit;
    int  bytes;
    int  beats;
    int  issued;
    bit  may_cut;
    bit  cut;
    bit  frame_last;
  } wslice_t;

  typedef struct {
    longint address;
    int     beats;
    int     flow;
    int     uid;
    int     slice;
    int     first_beat;
    int     slice_beats;
    int     slice_bytes;
    bit     exact;
    bit     cut;
    bit     frame_last_beat;
    longint due;
  } burst_t;

  typedef struct {
    logic [255:0] data;
    logic [31:0]  strb;
    logic         last;
  } wbeat_t;

  logic [255:0] memory[longint];
  int           word_busy[longint];
  int           read_busy[longint];
  int           uid_pending[int];
  bit           uid_written[int];

  wslice_t      wexp[$];
  burst_t       aw_queue[$];
  wbeat_t       w_queue[$];
  burst_t       b_queue[$];
  burst_t       ar_queue[$];
  burst_t       r_burst;
  bit           r_active = 0;
  int           r_beat = 0;

  int           mem_read_latency_min = 20;
  int           mem_read_latency_max = 60;
  int           mem_write_latency_min = 10;
  int           mem_write_latency_max = 60;
  int           mem_r_gap_permille = 0;
  int           mem_b_gap_permille = 0;
  int           mem_aw_stall_permille = 0;
  int           mem_w_stall_permille = 0;
  int           mem_ar_stall_permille = 0;
  int           mem_bresp_error_once = 0;
  int           mem_rresp_error_once = 0;
  int           mem_write_errors = 0;
  int           mem_read_errors = 0;
  bit           mem_b_hold = 0;
  bit           mem_r_hold = 0;
  bit           write_exact = 1'b1;
  int           reads_outstanding = 0;
  int           ar_count[MAX_FLOWS] = '{default: 0};
  longint       writes_total = 0;
  longint       reads_total = 0;
  int           b_outstanding = 0;

  function automatic longint word_of(longint address);
    return address >>> 5;
  endfunction

  function automatic int flow_of_address(longint address);
    longint offset = address - model.ring_base;
    if (offset < 0) return -1;
    return int'(offset >>> (model.ring_log2 + 6));
  endfunction

  // checks common to both channels
  function automatic bit burst_legal(longint address, int beats, string channel);
    int     flow = flow_of_address(address);
    longint ring_end;
    bit     legal = 1;
    if (address[4:0] != 0) begin
      fail($sformatf("%s address 0x%010x not 32-byte aligned", channel, address));
      legal = 0;
    end
    if (beats > 16) begin
      fail($sformatf("%s burst of %0d beats", channel, beats));
      legal = 0;
    end
    if ((address >>> 12) != ((address + beats * 32 - 1) >>> 12)) begin
      fail($sformatf("%s burst at 0x%010x of %0d beats crosses 4 KB", channel, address, beats));
      legal = 0;
    end
    if (flow < 0 || flow >= model.num_flows) begin
      fail($sformatf("%s burst at 0x%010x outside every ring", channel, address));
      return 0;
    end
    ring_end = model.ring_start(flow) + longint'(model.ring_units()) * 64;
    if (address + beats * 32 > ring_end) begin
      fail($sformatf("%s burst at 0x%010x of %0d beats passes the end of flow %0d's ring", channel, address, beats, flow));
      legal = 0;
    end
    return legal;
  endfunction

  // Matches a write burst to the slice it must belong to.
  function automatic void write_associate(ref burst_t burst);
    burst.exact = 0;
    burst.uid = -1;
    if (!write_exact) return;
    while (wexp.size() > 0) begin
      wslice_t head = wexp[0];
      longint expected = model.ring_start(head.flow) + longint'(head.unit) * 64 + longint'(head.issued) * 32;
      if (burst.address == expected) begin
        int remaining = head.beats - head.issued;
        longint boundary = ((burst.address >>> 12) + 1) <<< 12;
        int to_boundary = int'((boundary - burst.address) / 32);
        int expected_beats = remaining;
        if (expected_beats > 16) expected_beats = 16;
        if (expected_beats > to_boundary) expected_beats = to_boundary;
        if (burst.beats != expected_beats && !(head.cut || head.may_cut)) begin
          fail($sformatf("write burst at 0x%010x has %0d beats, expected %0d (flow %0d slice %0d)",
                         burst.address, burst.beats, expected_beats, head.flow, head.slice));
        end
        burst.exact = 1;
        burst.flow = head.flow;
        burst.uid = head.uid;
        burst.slice = head.slice;
        burst.first_beat = head.issued;
        burst.slice_beats = head.beats;
        burst.slice_bytes = head.bytes;
        burst.cut = head.cut || head.may_cut;
        wexp[0].issued += burst.beats;
        burst.frame_last_beat = head.frame_last && wexp[0].issued >= head.beats;
        if (wexp[0].issued >= head.beats) void'(wexp.pop_front());
        return;
      end
      if (head.cut || head.may_cut) begin
        void'(wexp.pop_front());
        continue;
      end

      // Report once and resynchronize on a later slice that the burst does continue.
      fail($sformatf("write burst at 0x%010x, expected 0x%010x for flow %0d frame %0d slice %0d beat %0d",
                     burst.address, expected, head.flow, head.uid, head.slice, head.issued));
      for (int k = 1; k < wexp.size(); k++) begin
        if (burst.address == model.ring_start(wexp[k].flow) + longint'(wexp[k].unit) * 64 + longint'(wexp[k].issued) * 32) begin
          for (int drop = 0; drop < k; drop++) void'(wexp.pop_front());
          break;
        end
      end
      if (burst.address != model.ring_start(wexp[0].flow) + longint'(wexp[0].unit) * 64 + longint'(wexp[0].issued) * 32) return;
    end
    if (write_exact) fail($sformatf("write burst at 0x%010x with no slice pending", burst.address));
  endfunction

  function automatic void write_complete(ref burst_t burst, ref wbeat_t beats[$]);
    for (int i = 0; i < burst.beats; i++) begin
      longint word = word_of(burst.address) + i;
      logic [255:0] old_data = memory.exists(word) ? memory[word] : '0;
      logic [255:0] merged = old_data;
      if (read_busy.exists(word)) fail($sformatf("write to 0x%010x while a read of it is outstanding", word << 5));
      if (beats[i].last != (i == burst.beats - 1)) fail($sformatf("mem_wlast wrong on beat %0d of burst at 0x%010x", i, burst.address));
      if (burst.exact) begin
        int beat = burst.first_beat + i;
        logic [255:0] expected = beat_data(seed, burst.uid, burst.slice, beat);
        logic [31:0] strobes = (beat == burst.slice_beats - 1) ? keep_of(burst.slice_bytes - 32 * beat) : '1;
        if (burst.cut && beats[i].strb == 0) begin
        end else if (beats[i].strb != strobes) begin
          fail($sformatf("mem_wstrb 0x%08x, expected 0x%08x (frame %0d slice %0d beat %0d)", beats[i].strb, strobes, burst.uid, burst.slice, beat));
        end else begin
          for (int b = 0; b < 32; b++) begin
            if (strobes[b] && beats[i].data[8*b +: 8] !== expected[8*b +: 8]) begin
              fail($sformatf("mem_wdata byte %0d wrong (frame %0d slice %0d beat %0d)", b, burst.uid, burst.slice, beat));
              break;
            end
          end
        end
      end
      for (int b = 0; b < 32; b++) begin
        if (beats[i].strb[b]) merged[8*b +: 8] = beats[i].data[8*b +: 8];
      end
      memory[word] = merged;
      word_busy[word] = word_busy.exists(word) ? word_busy[word] + 1 : 1;
    end
  endfunction

  // ------------------------------------------------------------------------
  // Core-side monitor and memory channels
  // ------------------------------------------------------------------------

  logic [39:0]  aw_held_address;
  logic [7:0]   aw_held_len;
  bit           aw_waiting = 0;
  logic [39:0]  ar_held_address;
  logic [7:0]   ar_held_len;
  bit           ar_waiting = 0;
  bit           ar_seen_valid = 0;
  longint       ar_first_edge[$];
  int           ar_first_flow[$];

  always @(posedge core_clk) memory_step();

  function automatic void memory_step();
    burst_t burst;
    wbeat_t beat;
    core_cycle = core_cycle + 1;

    if (!core_rst_n || test_active) begin
      aw_queue.delete();
      w_queue.delete();
      b_queue.delete();
      ar_queue.delete();
      wexp.delete();
      r_active = 0;
      read_busy.delete();
      word_busy.delete();
      reads_outstanding = 0;
      b_outstanding = 0;
      aw_waiting = 0;
      ar_waiting = 0;
      ar_seen_valid = 0;
      mem_awready <= 1'b0;
      mem_wready <= 1'b0;
      mem_arready <= 1'b0;
      mem_bvalid <= 1'b0;
      mem_rvalid <= 1'b0;
      mem_rlast <= 1'b0;
      if (!test_active && core_settled() && (mem_awvalid || mem_wvalid || mem_arvalid || tx_tvalid || mem_bready || mem_rready)) begin
        fail("a memory or egress valid or ready output is high during core reset");
      end
    end else begin

      // write address
      if (aw_waiting && (mem_awaddr != aw_held_address || mem_awlen != aw_held_len || !mem_awvalid)) begin
        fail("write address changed or withdrawn before mem_awready");
      end
      aw_waiting = mem_awvalid && !mem_awready;
      aw_held_address = mem_awaddr;
      aw_held_len = mem_awlen;
      if (mem_awvalid && mem_awready) begin
        burst = '{default: 0};
        burst.address = mem_awaddr;
        burst.beats = mem_awlen + 1;
        void'(burst_legal(burst.address, burst.beats, "write"));
        write_associate(burst);
        if (burst.exact) uid_pending[burst.uid] = uid_pending.exists(burst.uid) ? uid_pending[burst.uid] + 1 : 1;
        aw_queue.push_back(burst);
        writes_total++;
        b_outstanding++;
      end
      mem_awready <= !chance(mem_aw_stall_permille);

      // write data
      if (mem_wvalid && mem_wready) begin
        beat.data = mem_wdata;
        beat.strb = mem_wstrb;
        beat.last = mem_wlast;
        w_queue.push_back(beat);
      end
      mem_wready <= !chance(mem_w_stall_permille);
      while (aw_queue.size() > 0 && w_queue.size() >= aw_queue[0].beats) begin
        wbeat_t beats[$];
        burst = aw_queue.pop_front();
        for (int i = 0; i < burst.beats; i++) beats.push_back(w_queue.pop_front());
        write_complete(burst, beats);
        burst.due = core_cycle + random_range(mem_write_latency_min, mem_write_latency_max);
        b_queue.push_back(burst);
      end

      // write response
      if (mem_bvalid && mem_bready) begin
        burst = b_queue.pop_front();
        b_outstanding--;
        for (int i = 0; i < burst.beats; i++) begin
          longint word = word_of(burst.address) + i;
          if (word_busy.exists(word)) begin
            word_busy[word]--;
            if (word_busy[word] == 0) word_busy.delete(word);
          end
        end
        if (burst.exact) begin
          uid_pending[burst.uid]--;
          if (burst.frame_last_beat) uid_written[burst.uid] = 1;
          if (uid_pending[burst.uid] == 0 && uid_written.exists(burst.uid)) frame_written(burst.flow, burst.uid);
        end
      end
      if (b_queue.size() > 0 && b_queue[0].due <= core_cycle && !mem_b_hold && !chance(mem_b_gap_permille)
          && !(mem_bvalid && !mem_bready)) begin
        mem_bvalid <= 1'b1;
        if (mem_bresp_error_once > 0 && chance(200)) begin
          mem_bresp <= 2'b10;
          mem_bresp_error_once--;
          mem_write_errors++;
          model.counter[CNT_MEM_ERRORS]++;
        end else begin
          mem_bresp <= 2'b00;
        end
      end else if (!(mem_bvalid && !mem_bready)) begin
        mem_bvalid <= 1'b0;
      end
      if (mem_bvalid && mem_bready && b_queue.size() == 0) mem_bvalid <= 1'b0;

      // read address
      if (ar_waiting && (mem_araddr != ar_held_address || mem_arlen != ar_held_len || !mem_arvalid)) begin
        fail("read address changed or withdrawn before mem_arready");
      end
      ar_waiting = mem_arvalid && !mem_arready;
      ar_held_address = mem_araddr;
      ar_held_len = mem_arlen;
      if (mem_arvalid && !ar_seen_valid) begin
        int flow = flow_of_address(mem_araddr);
        ar_first_edge.push_back(core_cycle);
        ar_first_flow.push_back(flow);

        // A read of the flow's ring shows that the reader has taken its send.
        if (flow >= 0 && flow < MAX_FLOWS && model.flows[flow].send == SEND_QUEUED) model.send_taken(flow);
      end
      ar_seen_valid = mem_arvalid && !mem_arready;
      if (mem_arvalid && mem_arready) begin
        burst = '{default: 0};
        burst.address = mem_araddr;
        burst.beats = mem_arlen + 1;
        burst.flow = flow_of_address(burst.address);
        void'(burst_legal(burst.address, burst.beats, "read"));
        for (int i = 0; i < burst.beats; i++) begin
          longint word = word_of(burst.address) + i;
          if (word_busy.exists(word)) fail($sformatf("read of 0x%010x before its write response", word << 5));
          if (!memory.exists(word)) fail($sformatf("read of 0x%010x, which was never written", word << 5));
          read_busy[word] = read_busy.exists(word) ? read_busy[word] + 1 : 1;
        end
        burst.due = core_cycle + random_range(mem_read_latency_min, mem_read_latency_max);
        ar_queue.push_back(burst);
        reads_outstanding += burst.beats;
        reads_total++;
        if (burst.flow >= 0 && burst.flow < MAX_FLOWS) ar_count[burst.flow]++;
      end
      mem_arready <= !chance(mem_ar_stall_permille);

      // read data
      if (mem_rvalid && mem_rready) begin
        longint word = word_of(r_burst.address) + r_beat;
        if (egress_exact) read_beat_seen(r_burst.flow, word);
        read_busy[word]--;
        if (read_busy[word] == 0) read_busy.delete(word);
        reads_outstanding--;
        r_beat++;
        if (r_beat == r_burst.beats) r_active = 0;
      end
      if (!(mem_rvalid && !mem_rready)) begin
        if (!r_active && ar_queue.size() > 0 && ar_queue[0].due <= core_cycle) begin
          r_burst = ar_queue.pop_front();
          r_active = 1;
          r_beat = 0;
        end
        if (r_active && !mem_r_hold && !chance(mem_r_gap_permille)) begin
          longint word = word_of(r_burst.address) + r_beat;
          mem_rvalid <= 1'b1;
          mem_rdata <= memory.exists(word) ? memory[word] : {8{32'hdead_beef}};
          mem_rlast <= r_beat == r_burst.beats - 1;
          if (mem_rresp_error_once > 0 && chance(100)) begin
            mem_rresp <= 2'b10;
            mem_rresp_error_once--;
            mem_read_errors++;
            model.counter[CNT_MEM_ERRORS]++;
          end else begin
            mem_rresp <= 2'b00;
          end
        end else begin
          mem_rvalid <= 1'b0;
          mem_rlast <= 1'b0;
        end
      end
    end
  endfunction

  // The last read-data beat of a frame ends its send: the slot becomes SENT.
  function automatic void read_beat_seen(int flow, longint word);
    flow_t  fl;
    frame_t fr;
    int     last;
    if (flow < 0 || flow >= MAX_FLOWS) return;
    fl = model.flows[flow];
    if (fl.send == SEND_NONE || fl.send_slot < 0 || fl.frame[fl.send_slot] == null) return;
    fr = fl.frame[fl.send_slot];
    last = fr.slices() - 1;
    if (fr.slice_unit.size() != fr.slices()) return;
    if (word == word_of(model.ring_start(flow) + longint'(fr.slice_unit[last]) * 64) + fr.beats(last) - 1) begin
      model.send_done(flow);
    end
  endfunction

  // A frame's last write response is in: the model marks it READY.
  function automatic void frame_written(int flow, int uid);
    flow_t fl = model.flows[flow];
    int slot = fl.slot_of(uid);
    if (slot >= 0 && fl.state[slot] == SLOT_FILLING && model.frames[uid].complete) begin
      model.frame_ready(flow, uid, station_seen);
    end
  endfunction

  // ==========================================================================
  // Ingress source
  // ==========================================================================

  typedef enum int {
    FAULT_NONE,
    FAULT_TDEST,
    FAULT_KEEP,
    FAULT_OVERSIZE,
    FAULT_FLOW,
    FAULT_DISCARD
  } fault_t;

  typedef struct {
    frame_t      frame;
    int          slice;
    fault_t      fault;
    int          fault_beat;
    logic [31:0] fault_keep;
    int          gap;
    int          skip;
  } item_t;

  int     rx_gap_permille = 0;
  int     rx_gap_max = 4;
  bit     rx_abort = 0;
  int     uid_next = 1;
  longint rx_beats_accepted = 0;
  bit     rx_window_open = 0;
  longint rx_window_first = 0;
  longint rx_window_beats = 0;

  function automatic frame_t frame_create(int flow, int slice_bytes[$]);
    frame_t fr = model.new_frame(uid_next, flow);
    uid_next++;
    foreach (slice_bytes[i]) fr.slice_bytes.push_back(slice_bytes[i]);
    return fr;
  endfunction

  // Inputs change on the falling edge, because a thread woken by another
  // clock can meet a rising rx edge in the same time step and race the port
  // registers. The same holds for the register port.
  task automatic rx_beat(input logic [255:0] data, input logic [31:0] keep, input bit last,
                         input logic [4:0] dest, input logic [1:0] user, output bit accepted);
    @(negedge rx_clk);
    rx_tvalid <= 1'b1;
    rx_tdata <= data;
    rx_tkeep <= keep;
    rx_tlast <= last;
    rx_tdest <= dest;
    rx_tuser <= user;
    accepted = 0;
    forever begin
      @(posedge rx_clk);
      if (rx_abort) break;
      if (rx_tready) begin
        if (rx_blocked()) fail("rx_tready high while rx or core is in reset");
        accepted = 1;
        rx_beats_accepted++;
        break;
      end
    end
  endtask

  task automatic rx_idle(int cycles);
    @(negedge rx_clk);
    rx_tvalid <= 1'b0;
    rx_tlast <= 1'b0;
    repeat (cycles) @(posedge rx_clk);
  endtask

  task automatic rx_item(item_t item);
    frame_t fr = item.frame;
    int     bytes = fr.slice_bytes[item.slice];
    int     beats = (bytes + 31) / 32;
    bit     first = item.slice == 0;
    bit     last = item.slice == fr.slices() - 1;
    int     dest = fr.flow;
    int     start = -1;
    bit     begun = 0;
    bit     accepted;
    wslice_t entry;

    if (item.fault == FAULT_OVERSIZE) beats = 8192 + 3;
    if (item.fault == FAULT_FLOW) dest = model.num_flows + (item.slice % (32 - model.num_flows));
    if (item.gap > 0) rx_idle(item.gap);

    for (int beat = item.skip; beat < beats; beat++) begin
      logic [255:0] data = beat_data(seed, fr.uid, item.slice, beat);
      logic [31:0]  keep = (beat == beats - 1) ? keep_of(bytes - 32 * beat) : '1;
      bit           tlast = beat == beats - 1;
      logic [4:0]   beat_dest = 5'(dest);
      logic [1:0]   user = {last, first};
      if (item.fault == FAULT_OVERSIZE) keep = '1;
      if (item.fault == FAULT_TDEST && beat == item.fault_beat) beat_dest = 5'((dest + 1) % model.num_flows);
      if (item.fault == FAULT_KEEP && beat == item.fault_beat) keep = item.fault_keep;
      if (rx_gap_permille > 0 && beat > 0 && chance(rx_gap_permille)) rx_idle(random_range(1, rx_gap_max));
      // rx_tuser counts on the first beat only, so the others carry noise
      if (beat > 0) user = 2'(random32());
      rx_beat(data, keep, tlast, beat_dest, user, accepted);
      if (!accepted) return;
      if (rx_window_open && rx_window_first < 0) rx_window_first = rx_cycle;
      if (rx_window_open) rx_window_beats++;

      // writer start decision at the first beat
      if (beat == 0 && item.fault != FAULT_DISCARD) begin
        if (item.fault == FAULT_FLOW) begin
          model.count_error();
        end else begin
          start = model.slice_begin(fr.flow, fr.uid, first);
          begun = 1;
          if (start >= 0) begin
            entry.flow = fr.flow;
            entry.uid = fr.uid;
            entry.slice = item.slice;
            entry.unit = start;
            entry.bytes = item.fault == FAULT_OVERSIZE ? 32 * beats : bytes;
            entry.beats = item.fault == FAULT_OVERSIZE ? beats : (bytes + 31) / 32;
            entry.issued = 0;
            entry.may_cut = item.fault != FAULT_NONE;
            entry.cut = 0;
            entry.frame_last = last;
            wexp.push_back(entry);
          end
        end
      end
    end

    if (start >= 0) begin
      if (item.fault != FAULT_NONE) model.slice_error(fr.flow, fr.uid, first);
      else model.slice_end(fr.flow, fr.uid, bytes, last);
    end else if (begun) begin
      model.slice_skipped(fr.flow, item.fault != FAULT_NONE);
    end
  endtask

  task automatic rx_items(item_t items[$]);
    foreach (items[i]) begin
      if (rx_abort) break;
      rx_item(items[i]);
    end
    rx_idle(1);
  endtask

  function automatic item_t item_of(frame_t fr, int slice, fault_t fault = FAULT_NONE, int gap = 0);
    item_t item;
    item.frame = fr;
    item.slice = slice;
    item.fault = fault;
    item.fault_beat = 1;
    item.fault_keep = 32'h0000_f0f0;
    item.gap = gap;
    item.skip = 0;
    return item;
  endfunction

  function automatic void frame_items(frame_t fr, ref item_t items[$], input int gap = 0);
    for (int s = 0; s < fr.slices(); s++) items.push_back(item_of(fr, s, FAULT_NONE, s == 0 ? gap : 0));
  endfunction

  // random slice sizes that add up to about the given number of beats
  function automatic void random_slices(int total_beats, int count, ref int sizes[$]);
    int mean = total_beats / count;
    sizes = {};
    if (mean < 1) mean = 1;
    for (int s = 0; s < count; s++) begin
      int beats = random_range(mean / 2 + 1, mean + mean / 2);
      if (beats > MAX_BEATS) beats = MAX_BEATS;
      sizes.push_back(32 * (beats - 1) + random_range(1, 32));
    end
  endfunction

  // ==========================================================================
  // Egress sink and checker
  // ==========================================================================

  int      tx_ready_permille = 1000;
  bit      tx_hold = 0;
  bit      egress_exact = 1'b1;
  longint  egress_window = 200;
  bit      eg_in_frame = 0;
  frame_t  eg_frame;
  int      eg_flow = 0;
  int      eg_slice = 0;
  int      eg_beat = 0;
  bit      eg_repeat = 0;
  int      last_uid[MAX_FLOWS] = '{default: 0};
  int      uid_floor = 0;
  int      egress_frames = 0;
  int      flow_frames[MAX_FLOWS] = '{default: 0};
  int      egress_repeats = 0;
  longint  egress_beats = 0;
  bit      tx_waiting = 0;
  logic [255:0] tx_held_data;
  logic [31:0]  tx_held_keep;
  logic         tx_held_last;
  logic [4:0]   tx_held_dest;
  logic [2:0]   tx_held_user;

  // busy-period throughput
  bit      busy_open = 0;
  longint  busy_first_edge = 0;
  longint  busy_last_edge = 0;
  longint  busy_beats = 0;
  int      tx_permille_min = 1000000;
  int      busy_periods = 0;
  bit      measure_tx = 0;
  string   busy_gaps;
  int      busy_gap_count = 0;

  function automatic logic [255:0] mask_of(int bytes);
    logic [255:0] mask = '0;
    for (int b = 0; b < 32 && b < bytes; b++) mask[8*b +: 8] = 8'hff;
    return mask;
  endfunction

  // Frames as they leave, found from their data alone, for checks that must
  // not rest on the model.
  bit      egress_log_on = 0;
  int      egress_log_uid[MAX_FLOWS][$];
  bit      egress_log_repeat[MAX_FLOWS][$];

  function automatic int egress_uid(int flow, logic [255:0] data);
    foreach (model.frames[uid]) begin
      frame_t fr = model.frames[uid];
      if (fr.flow == flow && ((beat_data(seed, uid, 0, 0) ^ data) & mask_of(fr.slice_bytes[0])) == 0) return uid;
    end
    return -1;
  endfunction

  // Finds the stored frame of a flow whose first beat this is.
  function automatic frame_t egress_identify(int flow, logic [255:0] data);
    foreach (model.frames[uid]) begin
      frame_t fr = model.frames[uid];
      if (fr.flow != flow || fr.bad || uid < last_uid[flow] || uid < uid_floor) continue;
      if (((beat_data(seed, uid, 0, 0) ^ data) & mask_of(fr.slice_bytes[0])) == 0) return fr;
    end
    return null;
  endfunction


  function automatic void egress_frame_end();
    eg_in_frame = 0;
    egress_frames++;
    flow_frames[eg_flow]++;
    if (eg_repeat) egress_repeats++;
    eg_frame.sends++;
    last_uid[eg_flow] = eg_frame.uid;
    if (busy_open && model.queue.size() == 0) begin
      busy_open = 0;
      if (measure_tx && busy_beats > 200) begin
        int permille = int'((busy_beats * 1000) / (busy_last_edge - busy_first_edge + 1));
        busy_periods++;
        note($sformatf("egress busy period: %0d beats in %0d core cycles%s", busy_beats, busy_last_edge - busy_first_edge + 1, busy_gaps));
        if (permille < tx_permille_min) tx_permille_min = permille;
      end
    end
  endfunction

  always @(posedge core_clk) egress_step();

  function automatic void egress_step();
    if (!core_rst_n || test_active) begin
      tx_tready <= 1'b0;
      eg_in_frame = 0;
      eg_skip = 0;
      tx_waiting = 0;
      busy_open = 0;
    end else begin
      if (tx_waiting && (!tx_tvalid || tx_tdata !== tx_held_data || tx_tkeep !== tx_held_keep || tx_tlast !== tx_held_last
                         || tx_tdest !== tx_held_dest || tx_tuser !== tx_held_user)) begin
        fail("egress beat changed or withdrawn before tx_tready");
      end
      tx_waiting = tx_tvalid && !tx_tready;
      tx_held_data = tx_tdata;
      tx_held_keep = tx_tkeep;
      tx_held_last = tx_tlast;
      tx_held_dest = tx_tdest;
      tx_held_user = tx_tuser;
      if (tx_tvalid && tx_tready) egress_beat();
      tx_tready <= !tx_hold && !stall_now() && chance(tx_ready_permille);
    end
  endfunction

  bit eg_skip = 0;

  function automatic void egress_beat();
    logic [255:0] expected;
    logic [31:0]  keep;
    int           bytes;
    int           beats;
    send_entry_t  entry;
    egress_beats++;

    // after a frame that could not be identified, skip to its end
    if (eg_skip) begin
      if (tx_tlast && tx_tuser[1]) eg_skip = 0;
      return;
    end

    // frame start
    if (!eg_in_frame) begin
      eg_flow = tx_tdest;
      if (!tx_tuser[0]) begin
        fail($sformatf("egress packet of flow %0d starts a frame without tx_tuser[0]", eg_flow));
        return;
      end
      if (egress_log_on) begin
        egress_log_uid[eg_flow].push_back(egress_uid(eg_flow, tx_tdata));
        egress_log_repeat[eg_flow].push_back(tx_tuser[2]);
      end
      if (egress_exact) begin
        if (!model.egress_begin(eg_flow, entry, egress_window)) begin
          fail($sformatf("egress frame of flow %0d that no tick queued", eg_flow));
          eg_skip = !(tx_tlast && tx_tuser[1]);
          return;
        end
        eg_frame = model.frames[entry.uid];
        eg_repeat = entry.repeat_send;
        if (((tx_tdata ^ beat_data(seed, entry.uid, 0, 0)) & mask_of(eg_frame.slice_bytes[0])) != 0) begin
          frame_t sent = egress_identify(eg_flow, tx_tdata);
          fail($sformatf("flow %0d sends frame %0d where its queued send holds frame %0d (repeat %0d)",
                         eg_flow, sent == null ? -1 : sent.uid, entry.uid, entry.repeat_send));
        end
      end else begin
        eg_frame = egress_identify(eg_flow, tx_tdata);
        if (eg_frame == null) begin
          fail($sformatf("egress frame of flow %0d matches no stored frame", eg_flow));
          eg_skip = !(tx_tlast && tx_tuser[1]);
          return;
        end
        eg_repeat = eg_frame.uid == last_uid[eg_flow];
      end
      if (eg_frame.bad || (eg_frame.dropped && eg_frame.sends == 0 && egress_exact)) begin
        fail($sformatf("egress sends frame %0d of flow %0d, which must not be stored", eg_frame.uid, eg_flow));
      end
      if (eg_repeat != (eg_frame.uid == last_uid[eg_flow])) begin
        fail($sformatf("flow %0d frame %0d: repeat expected %0d against the last frame sent %0d", eg_flow, eg_frame.uid, eg_repeat, last_uid[eg_flow]));
      end
      if (eg_frame.uid < last_uid[eg_flow]) fail($sformatf("flow %0d sends frame %0d after frame %0d", eg_flow, eg_frame.uid, last_uid[eg_flow]));
      eg_in_frame = 1;
      eg_slice = 0;
      eg_beat = 0;
      if (!busy_open) begin
        busy_open = 1;
        busy_first_edge = core_cycle;
        busy_beats = 0;
        busy_gaps = "";
        busy_gap_count = 0;
      end
    end

    // idle cycles inside a busy period, the first four named
    if (busy_open) begin
      if (busy_beats > 0 && core_cycle > busy_last_edge + 1) begin
        if (busy_gap_count < 4) begin
          busy_gaps = {busy_gaps, $sformatf(", %0d idle before flow %0d frame %0d slice %0d beat %0d (cycle %0d)", core_cycle - busy_last_edge - 1,
                                            eg_flow, eg_frame.uid, eg_slice, eg_beat, busy_last_edge + 1 - busy_first_edge)};
        end
        busy_gap_count++;
      end
      busy_beats++;
      busy_last_edge = core_cycle;
      if (!tx_tready) busy_open = 0;
    end

    // beat content
    bytes = eg_frame.slice_bytes[eg_slice];
    beats = (bytes + 31) / 32;
    expected = beat_data(seed, eg_frame.uid, eg_slice, eg_beat);
    keep = (eg_beat == beats - 1) ? keep_of(bytes - 32 * eg_beat) : '1;
    if (tx_tdest != eg_flow) fail($sformatf("tx_tdest %0d inside a frame of flow %0d", tx_tdest, eg_flow));
    if (tx_tkeep != keep) fail($sformatf("tx_tkeep 0x%08x, expected 0x%08x (flow %0d frame %0d slice %0d beat %0d)", tx_tkeep, keep, eg_flow, eg_frame.uid, eg_slice, eg_beat));
    if (tx_tlast != (eg_beat == beats - 1)) fail($sformatf("tx_tlast %0d on beat %0d of %0d (flow %0d frame %0d slice %0d)", tx_tlast, eg_beat, beats, eg_flow, eg_frame.uid, eg_slice));
    if (tx_tuser[0] != (eg_slice == 0)) fail($sformatf("tx_tuser[0] wrong on flow %0d frame %0d slice %0d", eg_flow, eg_frame.uid, eg_slice));
    if (tx_tuser[1] != (eg_slice == eg_frame.slices() - 1)) fail($sformatf("tx_tuser[1] wrong on flow %0d frame %0d slice %0d", eg_flow, eg_frame.uid, eg_slice));
    if (tx_tuser[2] != eg_repeat) fail($sformatf("tx_tuser[2] is %0d on flow %0d frame %0d, expected %0d", tx_tuser[2], eg_flow, eg_frame.uid, eg_repeat));
    if (((tx_tdata ^ expected) & mask_of(32 * eg_beat < bytes ? bytes - 32 * eg_beat : 0)) != 0) begin
      fail($sformatf("tx_tdata wrong on flow %0d frame %0d slice %0d beat %0d", eg_flow, eg_frame.uid, eg_slice, eg_beat));
    end

    // position
    eg_beat++;
    if (tx_tlast || eg_beat == beats) begin
      eg_beat = 0;
      eg_slice++;
      if (eg_slice == eg_frame.slices()) egress_frame_end();
    end
  endfunction

  // ==========================================================================
  // Tick to first read
  // ==========================================================================

  // A tick counts when it meets an empty send queue, an idle reader and no
  // other tick nearby. The st_time port register takes the tick time at ref
  // edge r0, the held copy and its toggle follow at r1, and the toggle passes
  // a two-flop synchronizer before the core copy is loaded. A decision at
  // edge 2 can use that copy no earlier than the fourth core edge after r1,
  // so edge 0 lies at least 2 core edges after r1. The smallest count from r1
  // to the edge that samples mem_arvalid, less 2, bounds the pipeline from
  // above.
  localparam int TRANSFER_EDGES = 2;

  bit      measure_ticks = 0;
  int      tick_trials = 0;
  int      tick_count_min = 1000000;
  int      tick_count_max = 0;
  longint  trial_edge = 0;
  longint  trial_held_edge = -1;
  int      port_count_min = 1000000;
  int      trial_flows[$];
  bit      trial_open = 0;
  longint  last_tick_edge = -1000;

  always @(posedge core_clk) tick_step();

  function automatic void tick_step();
    if (core_rst_n && measure_ticks) begin
      while (tick_events.size() > 0) begin
        tick_event_t event_record = tick_events.pop_front();
        bit quiet = !trial_open && ar_queue.size() == 0 && !r_active && !eg_in_frame && !tx_tvalid
                    && model.queue.size() == event_record.flows.size() && ar_first_edge.size() == 0
                    && event_record.core_edge - last_tick_edge > 96;
        last_tick_edge = event_record.core_edge;
        if (quiet) begin
          trial_open = 1;
          trial_edge = event_record.core_edge;
          trial_held_edge = -1;
          trial_flows = event_record.flows;
        end
      end
      while (ar_first_edge.size() > 0) begin
        longint first_edge = ar_first_edge.pop_front();
        int flow = ar_first_flow.pop_front();
        if (trial_open) begin
          int count = int'(first_edge - (trial_held_edge >= 0 ? trial_held_edge : trial_edge));
          bit member = 0;
          foreach (trial_flows[i]) if (trial_flows[i] == flow) member = 1;
          trial_open = 0;
          if (member) begin
            if (int'(first_edge - trial_edge) < port_count_min) port_count_min = int'(first_edge - trial_edge);
            tick_trials++;
            if (count < tick_count_min) tick_count_min = count;
            if (count > tick_count_max) tick_count_max = count;
          end
        end
      end
    end else begin
      tick_events.delete();
      ar_first_edge.delete();
      ar_first_flow.delete();
    end
  endfunction

  // ==========================================================================
  // Setup tasks
  // ==========================================================================

  localparam logic [15:0] A_ID          = 16'h0000;
  localparam logic [15:0] A_CONFIG      = 16'h0004;
  localparam logic [15:0] A_ERROR       = 16'h0008;
  localparam logic [15:0] A_BASE_LO     = 16'h0010;
  localparam logic [15:0] A_BASE_HI     = 16'h0014;
  localparam logic [15:0] A_RING_SIZE   = 16'h0018;
  localparam logic [15:0] A_ENABLE      = 16'h0020;
  localparam logic [15:0] A_STATUS      = 16'h0024;
  localparam logic [15:0] A_COUNTERS    = 16'h0040;
  localparam logic [15:0] A_FLOW_STATUS = 16'h0080;
  localparam logic [15:0] A_CONTEXT     = 16'h1000;

  logic [31:0] enable_mask = 0;

  task automatic resets_apply(bit core, bit rx, bit reference, bit cfg, real length_ns);
    if (core) core_reset_at = $realtime;
    if (rx) rx_reset_at = $realtime;
    if (cfg) cfg_reset_at = $realtime;
    if (core) core_rst_n = 1'b0;
    if (rx) rx_rst_n = 1'b0;
    if (reference) ref_rst_n = 1'b0;
    if (cfg) cfg_rst_n = 1'b0;
    if (core) core_reset_seen();
    if (rx) rx_reset_seen();
    if (cfg) cfg_reset_seen();
    #(length_ns);
    if (core) core_rst_n = 1'b1;
    if (rx) rx_rst_n = 1'b1;
    if (reference) ref_rst_n = 1'b1;
    if (cfg) cfg_rst_n = 1'b1;
  endtask

  function automatic void core_reset_seen();
    model.reset_core();
    uid_floor = uid_next;
    for (int f = 0; f < MAX_FLOWS; f++) last_uid[f] = 0;
    enable_mask = 0;
    uid_pending.delete();
    uid_written.delete();
    tick_events.delete();
    trial_open = 0;
  endfunction

  function automatic void rx_reset_seen();
    rx_abort = 1;
    foreach (wexp[i]) wexp[i].cut = 1;
  endfunction

  function automatic void cfg_reset_seen();
    enable_mask = 0;
    for (int f = 0; f < MAX_FLOWS; f++) model.set_enable(f, 0, station_seen);
  endfunction

  task automatic configure(int ring_log2, longint base);
    reg_write(A_BASE_LO, 32'(base));
    reg_write(A_BASE_HI, 32'(base >> 32));
    // bits above [4:0] set: the ring in use must still follow bits [4:0]
    reg_write(A_RING_SIZE, 32'(ring_log2) | 32'hffff_ffe0);
    model.set_ring_log2(ring_log2);
    model.ring_base = base & 64'h00ff_ffff_ffc0;
  endtask

  task automatic power_up();
    logic [31:0] value;
    resets_apply(1, 1, 1, 1, 2.0 * RESET_NS);
    rx_abort = 0;
    repeat (20) @(posedge cfg_clk);
    reg_read(A_ID, value);
    if (value != 32'h4653_5943) fail($sformatf("ID reads 0x%08x", value));
    reg_read(A_CONFIG, value);
    if (value < 24 || value > 32) fail($sformatf("CONFIG reads %0d flows", value));
    model.num_flows = (value >= 1 && value <= 32) ? int'(value) : 32;
  endtask

  task automatic start_up(int ring_log2, longint base);
    power_up();
    configure(ring_log2, base);
    note($sformatf("%0d flows, ring 2^%0d units at 0x%010x", model.num_flows, model.ring_log2, model.ring_base));
    discard_slice();
  endtask

  // The ingress discards every beat through the first rx_tlast after an rx
  // reset, so a one-beat slice is spent before the real traffic.
  task automatic discard_slice();
    frame_t dummy = frame_create(model.num_flows - 1, '{32});
    item_t  one[$];
    dummy.bad = 1;
    one.push_back(item_of(dummy, 0, FAULT_DISCARD));
    rx_items(one);
  endtask

  task automatic flow_context(int flow, longint period_fx, longint phase, int guard);
    reg_write(A_CONTEXT + 16'(16 * flow), 32'(period_fx));
    reg_write(A_CONTEXT + 16'(16 * flow + 4), 32'(period_fx >> 32));
    reg_write(A_CONTEXT + 16'(16 * flow + 8), 32'(phase));
    reg_write(A_CONTEXT + 16'(16 * flow + 12), 32'(guard));
    model.set_context(flow, period_fx, phase, guard);
  endtask

  task automatic flows_enable(logic [31:0] mask);
    reg_write(A_ENABLE, mask);
    for (int f = 0; f < model.num_flows; f++) begin
      if (mask[f] != enable_mask[f]) model.set_enable(f, mask[f], station_seen);
    end
    enable_mask = mask;
  endtask

  function automatic longint period_of_ns(real period_ns);
    return longint'(period_ns * 65536.0);
  endfunction

  // Waits until every queued frame has left and the memory is quiet.
  task automatic drain(int limit_us);
    longint deadline = core_cycle + longint'(limit_us * 1063);
    do begin
      repeat (64) @(posedge core_clk);
    end while (((egress_exact && !model.idle()) || eg_in_frame || ar_queue.size() > 0 || r_active || b_outstanding > 0
               || aw_queue.size() > 0 || tx_tvalid || mem_arvalid) && core_cycle < deadline);
    if (core_cycle >= deadline) fail("the block did not drain");
  endtask

  // Stops every flow so that no tick moves a counter while they are read.
  task automatic finish_check(string when);
    flows_enable(0);
    drain(20);
    counters_check(when);
    status_check($sformatf("%s, every flow disabled", when), model.num_flows == 32 ? 32'hffff_ffff : (32'd1 << model.num_flows) - 1);
  endtask

  task automatic counters_check(string when);
    logic [31:0] value;
    string names[COUNTERS] = '{"CNT_SLICES", "CNT_FRAMES_READY", "CNT_FRAMES_DROPPED", "CNT_FRAMES_SENT",
                               "CNT_REPEATS", "CNT_TICKS_LATE", "CNT_PROTOCOL_ERRORS", "CNT_MEM_ERRORS"};
    for (int c = 0; c < COUNTERS; c++) begin
      reg_read(A_COUNTERS + 16'(4 * c), value);
      if (model.counter_exact[c] && model.strict && value != 32'(model.counter[c])) begin
        fail($sformatf("%s: %s reads %0d, model %0d", when, names[c], value, model.counter[c]));
      end else if (model.strict && model.counter_exact[c]) begin
        note($sformatf("%s: %s = %0d", when, names[c], value));
      end else begin
        note($sformatf("%s: %s = %0d (not predicted)", when, names[c], value));
      end
    end
  endtask

  task automatic status_check(string when, logic [31:0] mask);
    logic [31:0] value;
    for (int f = 0; f < model.num_flows; f++) begin
      flow_t fl = model.flows[f];
      int codes[$];
      int signature = 0;
      if (!mask[f]) continue;
      reg_read(A_FLOW_STATUS + 16'(4 * f), value);
      for (int s = 0; s < SLOTS; s++) codes.push_back(int'(value[3*s +: 3]));
      codes.sort();
      foreach (codes[i]) signature = signature * 8 + codes[i];
      if (signature != fl.status_signature() || value[12] != (fl.send == SEND_QUEUED) || value[13] != (fl.send == SEND_ACTIVE)) begin
        fail($sformatf("%s: FLOW_STATUS[%0d] reads 0x%04x, model slots %0d %0d %0d %0d send %0d", when, f, value,
                       fl.state[0], fl.state[1], fl.state[2], fl.state[3], fl.send));
      end
    end
  endtask

  // ==========================================================================
  // Workload
  // ==========================================================================

  localparam real WORK_PERIOD_NS = 20000.0;

  int rx_permille_min = 1000000;

  task automatic test_workload();
    int     flows;
    longint phase;
    longint first_tick;
    frame_t probe_frame;
    item_t  items[$];
    int     periods = 4;
    int     flow_sizes[MAX_FLOWS][$];

    mem_read_latency_min = 150;
    mem_read_latency_max = 150;
    mem_write_latency_min = 20;
    mem_write_latency_max = 150;
    mem_b_gap_permille = 50;
    start_up(16, 40'h40_0000_0000 + 40'(random_range(0, 255)) * 64'h1_0000_0000);
    flows = model.num_flows - 3;

    // aligned ticks for the measured flows, three probes in the idle part of each period
    first_tick = ((station_now() / 1000) + 40) * 1000;
    phase = first_tick % 64'd20000;
    for (int f = 0; f < flows; f++) flow_context(f, period_of_ns(WORK_PERIOD_NS), phase, 8);
    for (int p = 0; p < 3; p++) flow_context(flows + p, period_of_ns(WORK_PERIOD_NS), (phase + 14500 + 2000 * p) % 20000, 2);
    flows_enable((32'd1 << model.num_flows) - 1);
    measure_ticks = 1;

    // probe frames, repeated at every probe tick
    wait_station(first_tick - 21200);
    items = {};
    for (int p = 0; p < 3; p++) begin
      probe_frame = frame_create(flows + p, '{32});
      frame_items(probe_frame, items);
    end
    rx_items(items);

    // Each flow keeps its slice sizes from period to period, so that its
    // completion time, and with it the TLL's stamp, stays steady.
    for (int f = 0; f < flows; f++) begin
      int beats = 12500 / flows;
      int count = (f == 0) ? 64 : (f == 1) ? 32 : random_range(2, 12);
      int sizes[$];
      if (f < 2) beats = 64;
      random_slices(beats, count, sizes);
      if (f == 0) foreach (sizes[i]) sizes[i] = random_range(1, 32);
      if (f == 1) foreach (sizes[i]) sizes[i] = 32 + random_range(1, 32);
      flow_sizes[f] = sizes;
    end

    for (int period = 0; period < periods; period++) begin
      longint tick_time = first_tick + longint'(period) * 20000;
      frame_t frames[$];
      int     sizes[$];

      // rx window from 1 us after the previous tick to 3 us before this one
      while (station_now() < tick_time - 19000) @(posedge rx_clk);
      items = {};
      for (int f = 0; f < flows; f++) frames.push_back(frame_create(f, flow_sizes[f]));

      // flows 0 and 1 send back to back, the rest interleave by slice
      frame_items(frames[0], items);
      frame_items(frames[1], items);
      for (int s = 0; s < 64; s++) begin
        for (int f = 2; f < flows; f++) begin
          if (s < frames[f].slices()) items.push_back(item_of(frames[f], s));
        end
      end
      rx_window_open = 1;
      rx_window_first = -1;
      rx_window_beats = 0;
      rx_items(items);
      rx_window_open = 0;
      begin
        int permille = int'((rx_window_beats * 1000) / (rx_cycle - rx_window_first - 1));
        note($sformatf("rx window: %0d beats in %0d rx cycles, ends %0d ns before the tick", rx_window_beats,
                       rx_cycle - rx_window_first - 1, tick_time - station_now()));
        if (permille < rx_permille_min) rx_permille_min = permille;
      end
      if (station_now() > tick_time - 2000) fail("workload rx window ran into the tick");
      foreach (frames[i]) begin
        frame_t fr = frames[i];
        if (!fr.complete) fail($sformatf("workload frame %0d of flow %0d was not stored", fr.uid, fr.flow));
      end
      measure_tx = 1;
    end

    while (station_now() < first_tick + longint'(periods) * 20000 - 2000) @(posedge core_clk);
    foreach (model.frames[uid]) begin
      frame_t fr = model.frames[uid];
      if (fr.flow < flows && !fr.stored) fail($sformatf("workload frame %0d of flow %0d never became READY", uid, fr.flow));
    end
    measure_ticks = 0;
    finish_check("workload");
  endtask

  // ==========================================================================
  // Basic
  // ==========================================================================

  task automatic test_basic();
    logic [31:0] value;
    longint      tick_base;
    item_t       items[$];
    int          sizes[$];

    mem_read_latency_min = 10;
    mem_read_latency_max = 120;
    mem_r_gap_permille = 100;
    mem_b_gap_permille = 100;
    mem_aw_stall_permille = 100;
    mem_w_stall_permille = 100;
    mem_ar_stall_permille = 100;
    rx_gap_permille = 50;
    tx_ready_permille = 800;
    start_up(14, 40'h12_3456_7800);

    // register map
    reg_expect(A_ERROR, 0, "ERROR after reset");
    reg_read(16'h0030, value);
    if (value != 0) fail("unmapped address does not read 0");
    reg_expect(A_ERROR, 4, "ERROR.bad_address");
    reg_write(A_ERROR, 4);
    reg_expect(A_ERROR, 0, "ERROR after clear");
    reg_write(A_ID, 32'h1234_5678);
    reg_expect(A_ID, 32'h4653_5943, "ID after write");
    reg_expect(A_CONTEXT, 0, "context word read");
    reg_write(A_RING_SIZE, 5);
    reg_expect(A_RING_SIZE, 14, "RING_SIZE clamped low");
    reg_write(A_RING_SIZE, 30);
    reg_expect(A_RING_SIZE, 21, "RING_SIZE clamped high");
    // a write keeps bits [4:0] only, so bits above them neither clamp nor add
    reg_write(A_RING_SIZE, 32'h0000_0031);
    reg_expect(A_RING_SIZE, 17, "RING_SIZE written with 0x31 keeps bits [4:0]");
    reg_write(A_RING_SIZE, 32'hffff_ffef);
    reg_expect(A_RING_SIZE, 15, "RING_SIZE written with 0xffffffef keeps bits [4:0]");
    reg_write(A_RING_SIZE, 32'hffff_ffe5);
    reg_expect(A_RING_SIZE, 14, "RING_SIZE written with 0xffffffe5 clamped low");
    reg_write(A_RING_SIZE, 14);
    reg_expect(A_RING_SIZE, 14, "RING_SIZE");
    reg_expect(A_BASE_LO, 32'h3456_7800 & 32'hffff_ffc0, "RING_BASE_LO");
    reg_expect(A_BASE_HI, 32'h12, "RING_BASE_HI");
    reg_write(A_ENABLE, 32'hffff_ffff);
    reg_expect(A_ENABLE, model.num_flows == 32 ? 32'hffff_ffff : (32'd1 << model.num_flows) - 1, "FLOW_ENABLE width");
    reg_write(A_ENABLE, 0);
    reg_expect(A_ERROR, 0, "ERROR after map checks");
    reg_expect(A_STATUS, 1, "CORE_STATUS with station time valid");

    // four flows with different rates, frames well clear of their ticks
    tick_base = ((station_now() / 10000) + 3) * 10000;
    flow_context(0, period_of_ns(10000.0), tick_base % 10000, 4);
    flow_context(3, period_of_ns(10000.0), (tick_base + 5000) % 10000, 4);
    flow_context(7, period_of_ns(20000.0), tick_base % 20000, 4);
    flow_context(12, period_of_ns(5000.0), (tick_base + 2500) % 5000, 4);
    flows_enable(32'h0000_1089);

    for (int round = 0; round < 6; round++) begin
      longint start = tick_base + longint'(round) * 10000;
      frame_t fr;
      while (station_now() < start + 1000) @(posedge rx_clk);
      items = {};
      random_slices(60, 3, sizes);
      fr = frame_create(0, sizes);
      frame_items(fr, items);
      if (round % 2 == 0) begin
        random_slices(100, 5, sizes);
        fr = frame_create(7, sizes);
        frame_items(fr, items);
      end
      random_slices(40, 1, sizes);
      fr = frame_create(3, sizes);
      frame_items(fr, items);
      rx_items(items);
      while (station_now() < start + 5000 + 500) @(posedge rx_clk);
      items = {};
      random_slices(8, 2, sizes);
      fr = frame_create(12, sizes);
      frame_items(fr, items);
      rx_items(items);
      if (round == 3) status_check("basic mid-run", 32'h0000_1089);
    end
    wait_station(tick_base + 6 * 10000 + 700);
    status_check("basic end", 32'h0000_1089);
    finish_check("basic");
  endtask

  // ==========================================================================
  // Shared stimulus
  // ==========================================================================

  task automatic wait_station(longint value);
    while (station_now() < value) @(posedge rx_clk);
  endtask

  task automatic send_frame(int flow, int sizes[$], output frame_t fr);
    item_t items[$];
    fr = frame_create(flow, sizes);
    frame_items(fr, items);
    rx_items(items);
  endtask

  function automatic longint next_multiple(longint value, longint step);
    return ((value / step) + 1) * step;
  endfunction

  function automatic void relax();
    egress_exact = 0;
    write_exact = 0;
    model.strict = 0;
  endfunction

  // ==========================================================================
  // Ring
  // ==========================================================================

  task automatic test_ring();
    frame_t a, b, c, d, e, f, neighbour;
    longint t0;
    int     big[$];
    item_t  items[$];

    mem_read_latency_min = 40;
    mem_read_latency_max = 150;
    mem_r_gap_permille = 20;
    mem_b_gap_permille = 100;
    // flow 2's ring starts just above a 4 GiB boundary, so every address carries into bit 32
    start_up(14, 40'h0a_ffe0_0000 + 40'(random_range(1, 1000)) * 64);

    // flow 2 holds frames of about 4100 units, flow 3 is its neighbour
    t0 = next_multiple(station_now() + 2000, 1000);
    flow_context(2, period_of_ns(28000.0), (t0 + 12000) % 28000, 2);
    flow_context(3, period_of_ns(28000.0), (t0 + 26000) % 28000, 2);
    flows_enable(32'h0000_000c);

    // A is sent at the first tick
    wait_station(t0 + 300);
    send_frame(2, '{8190 * 32, 20 * 32 - 3}, a);
    send_frame(3, '{100, 3000}, neighbour);

    // B and C fill the ring behind A
    wait_station(t0 + 12100);
    send_frame(2, '{8190 * 32 - 1}, b);
    send_frame(2, '{8000 * 32, 200 * 32}, c);
    send_frame(3, '{64, 64, 7}, neighbour);

    // D cannot start at 12300: only A, the oldest, is freed, as a SENT
    // slot with two newer READY frames, and D starts at unit 0 short of B
    while (model.flows[2].send != SEND_NONE) @(posedge core_clk);
    wait_station(station_now() + 300);
    send_frame(2, '{200 * 32}, d);
    if (d.start_unit != 0 || model.flows[2].slot_of(a.uid) >= 0 || b.dropped) fail("ring test setup: D was not placed at unit 0 after freeing A alone");

    // after the second tick E is cut by F's first slice, and F takes E's start
    wait_station(t0 + 41000);
    e = frame_create(2, '{1000, 1000});
    f = frame_create(2, '{3000, 31});
    items = {};
    items.push_back(item_of(e, 0));
    frame_items(f, items, 20);
    rx_items(items);
    if (f.start_unit != e.start_unit) fail("ring test setup: F did not take E's start unit");
    wait_station(t0 + 43000);
    finish_check("ring, 2^14 units");

    // largest ring at the top of the address space
    start_up(21, 40'hff_0000_0000);
    t0 = next_multiple(station_now() + 2000, 1000);
    flow_context(model.num_flows - 1, period_of_ns(8000.0), (t0 + 5000) % 8000, 2);
    flows_enable(32'd1 << (model.num_flows - 1));
    wait_station(t0 + 200);
    send_frame(model.num_flows - 1, '{1100 * 32 + 9, 40000}, a);
    wait_station(t0 + 14000);
    finish_check("ring, 2^21 units");
    ring_wrap_slots();
  endtask

  // Frames of 64 one-unit slices walk a 2^14-unit ring past the wrap, so
  // that the room check reads the start of every slot as the oldest one. A
  // second flow keeps allocating slots with small start units meanwhile.
  task automatic ring_wrap_slots();
    frame_t fr;
    item_t  items[$];
    int     sizes[$];
    int     wrapping[2] = '{13, 16};

    start_up(14, 40'h0b_0000_0000);
    contexts_quiet();
    flows_enable(32'h0001_3000);
    for (int s = 0; s < 64; s++) sizes.push_back(1 + (s * 7) % 32);
    foreach (wrapping[w]) begin
      for (int n = 0; n < 198; n++) begin
        items = {};
        fr = frame_create(wrapping[w], sizes);
        frame_items(fr, items);
        if (w == 0 && n % 2 == 1) begin
          fr = frame_create(12, '{32});
          frame_items(fr, items);
        end
        rx_items(items);

        // slots around the wrap, once the frame has been answered
        if (n >= 188) begin
          wait_station(station_now() + 1200);
          status_check($sformatf("ring, flow %0d frame %0d at the wrap", wrapping[w], n), 32'd1 << wrapping[w]);
        end
      end
      if (model.flows[wrapping[w]].wp > 1000) fail($sformatf("ring test setup: flow %0d did not wrap", wrapping[w]));
    end
    wait_station(station_now() + 2000);
    finish_check("ring, every slot at the wrap");
    ring_wrap_order();
  endtask

  // After the wrap the oldest frame sits in a higher slot than a newer one,
  // and the room check must take the read pointer from the oldest: at unit
  // 4000 it makes room by dropping the frame at 8000.
  task automatic ring_wrap_order();
    frame_t fr;
    int     sizes[$];
    int     flow = 19;

    start_up(14, 40'h0d_0000_0000);
    contexts_quiet();
    flows_enable(32'd1 << flow);

    // 8000 and 4000 units, then a frame that wraps to unit 0 at its fourth slice
    sizes = {};
    for (int s = 0; s < 64; s++) sizes.push_back(125 * 64);
    send_frame(flow, sizes, fr);
    sizes = {};
    for (int s = 0; s < 40; s++) sizes.push_back(100 * 64);
    send_frame(flow, sizes, fr);
    wait_station(station_now() + 1500);
    send_frame(flow, sizes, fr);
    wait_station(station_now() + 1500);

    // 100 units, then a frame that grows from 3800 past 3904
    send_frame(flow, '{100 * 64}, fr);
    wait_station(station_now() + 1500);
    send_frame(flow, '{100 * 64, 100 * 64, 100 * 64, 100 * 64}, fr);
    wait_station(station_now() + 1500);
    status_check("ring, oldest slot after the wrap", 32'd1 << flow);
    finish_check("ring, oldest slot after the wrap");
  endtask

  // ==========================================================================
  // Ring offsets above 2^20
  // ==========================================================================

  task automatic test_ring_high();
    frame_t fr;
    longint t0;
    int     frames = 16400;
    item_t  items[$];
    int     sizes[$];
    void'($value$plusargs("high_frames=%d", frames));

    mem_read_latency_min = 40;
    mem_read_latency_max = 150;
    mem_write_latency_min = 10;
    mem_write_latency_max = 40;
    start_up(21, 40'h80_0000_0000);
    t0 = next_multiple(station_now() + 2000, 1000);
    // The first tick comes after the fill, because frames end every 82 ns and
    // any tick during it would race a completion.
    flow_context(0, period_of_ns(1.0e7), (t0 + 64'd1_450_000) % 64'd10_000_000, 0);
    flows_enable(32'h0000_0001);

    // one-beat slices fill one unit each, so 2^20 units take 2^20 beats
    for (int s = 0; s < 64; s++) sizes.push_back(32);
    for (int k = 0; k < frames; k++) begin
      fr = frame_create(0, sizes);
      items = {};
      frame_items(fr, items);
      rx_items(items);
      if (k % 4096 == 0) note($sformatf("frame %0d, write pointer at unit %0d", k, model.flows[0].wp));
    end
    send_frame(0, '{1100 * 32 + 9, 64000}, fr);
    note($sformatf("last frame at unit %0d", fr.start_unit));
    if (fr.start_unit <= (1 << 20)) fail("ring test setup: the last frame does not start above unit 2^20");
    wait_station((model.flows[0].next_fx >>> 16) + 2000);
    finish_check("ring offsets above 2^20");
    if (fr.sends == 0) fail("the frame above unit 2^20 was not sent");
  endtask

  // ==========================================================================
  // Smallest ring
  // ==========================================================================

  // A RING_SIZE write of 13 must read back as 14 and set 2^14-unit rings.
  // Flow 5 then walks its ring twice with one frame a period, each complete
  // well before its tick, and every frame must be sent at that tick. The
  // thirteenth frame is one slice of 8191 beats at unit 12288, the highest
  // start that leaves the full reservation, so it ends at the last unit of
  // the ring. Flows 4 and 6 repeat one stored frame at every tick, so their
  // rings are read again after each lap.
  localparam real MIN_PERIOD_NS = 16000.0;

  task automatic test_ring_min();
    frame_t sent[$];
    frame_t neighbour[2];
    frame_t fr;
    longint t0;
    longint tick;
    int     flow = 5;
    int     sizes[$];
    int     beats;

    mem_read_latency_min = 20;
    mem_read_latency_max = 60;
    power_up();
    reg_expect(A_RING_SIZE, 14, "RING_SIZE after reset");
    configure(13, 40'h0c_0000_0000);
    reg_expect(A_RING_SIZE, 14, "RING_SIZE written with 13");
    note($sformatf("%0d flows, ring 2^%0d units at 0x%010x", model.num_flows, model.ring_log2, model.ring_base));
    discard_slice();

    t0 = next_multiple(station_now() + 20000, longint'(MIN_PERIOD_NS));
    flow_context(flow, period_of_ns(MIN_PERIOD_NS), t0 % longint'(MIN_PERIOD_NS), 2);
    flow_context(flow - 1, period_of_ns(MIN_PERIOD_NS), (t0 + 5000) % longint'(MIN_PERIOD_NS), 2);
    flow_context(flow + 1, period_of_ns(MIN_PERIOD_NS), (t0 + 10000) % longint'(MIN_PERIOD_NS), 2);
    flows_enable(32'h7 << (flow - 1));

    // neighbour frames, flow 6 at the unit right above flow 5's ring
    send_frame(flow - 1, '{3000, 64, 1000}, neighbour[0]);
    send_frame(flow + 1, '{2048, 5000}, neighbour[1]);

    // 12 frames of 1024 units, the largest slice, then 1000-unit frames past the second wrap
    for (int k = 0; k < 30; k++) begin
      if (k < 12) sizes = '{1024 * 64};
      else if (k == 12) sizes = '{MAX_BEATS * 32};
      else sizes = '{1000 * 64 - 20};
      beats = 0;
      foreach (sizes[i]) beats += (sizes[i] + 31) / 32;

      // every frame ends about 3.5 us before its tick
      tick = t0 + longint'(k) * longint'(MIN_PERIOD_NS);
      wait_station(tick - 3500 - longint'(real'(beats) * 1.28));
      send_frame(flow, sizes, fr);
      sent.push_back(fr);
      if (k == 12 && (fr.start_unit != model.ring_units() - SLICE_RESERVE || model.flows[flow].wp != model.ring_units())) begin
        fail($sformatf("ring_min setup: the largest slice starts at unit %0d and ends at %0d", fr.start_unit, model.flows[flow].wp));
      end
      if ((k == 13 || k == 26) && fr.start_unit != 0) fail($sformatf("ring_min setup: frame %0d starts at unit %0d, not at the wrap", k + 1, fr.start_unit));
    end
    wait_station(t0 + 30 * longint'(MIN_PERIOD_NS) + 2000);

    foreach (sent[k]) begin
      if (sent[k].sends == 0) fail($sformatf("frame %0d of the %0d sent on flow %0d at 2^14 units was never sent", k + 1, sent.size(), flow));
    end
    foreach (neighbour[i]) begin
      if (neighbour[i].sends < 30) fail($sformatf("the frame of flow %0d was sent %0d times, not at every tick", neighbour[i].flow, neighbour[i].sends));
    end
    status_check("ring_min", 32'h7 << (flow - 1));
    finish_check("ring_min");
  endtask

  // ==========================================================================
  // Drops
  // ==========================================================================

  task automatic test_drops();
    frame_t fr;
    longint t0;
    longint t1;
    logic [31:0] value;
    int     frames_before;
    int     count;
    item_t  items[$];
    frame_t cut[$];

    mem_read_latency_min = 30;
    mem_read_latency_max = 100;
    start_up(14, 40'h33_0000_0000);
    t0 = next_multiple(station_now() + 2000, 1000);

    // 65 slices, and a frame cut by the next first slice
    flow_context(4, period_of_ns(6000.0), (t0 + 5000) % 6000, 2);
    flows_enable(32'h0000_0010);
    wait_station(t0 + 200);
    begin
      int sizes[$];
      for (int s = 0; s < 65; s++) sizes.push_back(random_range(1, 64));
      send_frame(4, sizes, fr);
    end
    items = {};
    fr = frame_create(4, '{500, 500, 500});
    items.push_back(item_of(fr, 0));
    items.push_back(item_of(fr, 1));
    fr = frame_create(4, '{700, 90});
    frame_items(fr, items);
    rx_items(items);
    wait_station(t0 + 6000);
    finish_check("drops, slice limit and cut frame");

    // a tick that meets an active send is late, and the READY frame waits
    t1 = next_multiple(station_now() + 8000, 6000);
    flow_context(4, period_of_ns(6000.0), t1 % 6000, 2);
    flows_enable(32'h0000_0010);
    wait_station(t1 - 5500);
    send_frame(4, '{700 * 32, 700 * 32, 600 * 32 + 5}, fr);
    tx_hold = 1;
    wait_station(t1 + 1000);
    send_frame(4, '{40 * 32}, fr);
    wait_station(t1 + 5700);
    status_check("drops, send held active", 32'h0000_0010);
    wait_station(t1 + 6300);
    status_check("drops, late tick", 32'h0000_0010);
    if (model.counter[CNT_TICKS_LATE] == 0) fail("drops test setup: the tick at the held send was not late");
    tx_hold = 0;
    wait_station(t1 + 12800);
    if (fr.sends == 0) fail("the frame held back by the late tick was not sent at the next one");
    finish_check("drops, late tick");

    // Disabled and enabled again while its send is active, the flow forgets
    // its last chosen frame, so the SENT slot is not freed by the next tick.
    t1 = next_multiple(station_now() + 8000, 6000);
    flow_context(4, period_of_ns(6000.0), t1 % 6000, 2);
    flows_enable(32'h0000_0010);
    wait_station(t1 - 5500);
    send_frame(4, '{700 * 32, 700 * 32, 600 * 32 + 5}, fr);
    tx_hold = 1;
    wait_station(t1 + 1500);
    flows_enable(32'h0000_0000);
    flows_enable(32'h0000_0010);
    tx_hold = 0;
    wait_station(t1 + 4000);
    send_frame(4, '{40 * 32}, fr);
    wait_station(t1 + 6800);
    status_check("drops, send across a disable", 32'h0000_0010);
    if (fr.sends == 0) fail("the frame after the re-enable was not sent");
    finish_check("drops, send across a disable");
    t0 = next_multiple(station_now() + 2000, 1000) - 10000;

    // held egress across ticks: order kept, late ticks counted
    flow_context(5, period_of_ns(3000.0), (t0 + 13000) % 3000, 2);
    flows_enable(32'h0000_0030);
    wait_station(t0 + 10500);
    send_frame(5, '{300 * 32}, fr);
    wait_station(t0 + 14000);
    send_frame(5, '{300 * 32 - 17}, fr);
    wait_station(t0 + 15900);
    relax();
    tx_hold = 1;
    wait_station(t0 + 46000);
    frames_before = flow_frames[5];
    tx_hold = 0;
    wait_station(t0 + 47700);
    count = flow_frames[5] - frames_before;
    note($sformatf("held egress released: %0d frames of flow 5 left before its next tick", count));
    if (count > 3) fail($sformatf("%0d frames of flow 5 left after the held egress, its sends were queued more than once", count));
    reg_read(A_COUNTERS + 4 * CNT_TICKS_LATE, value);
    if (value == 0) fail("no late tick counted while the egress was held");

    // write responses of dropped frames held back across slot reuse
    flow_context(6, period_of_ns(1000.0), 500, 0);
    flows_enable(32'h0000_0070);
    mem_b_hold = 1;
    items = {};
    for (int k = 0; k < 6; k++) begin
      fr = frame_create(6, '{16 * 32, 16 * 32, 16 * 32});
      cut.push_back(fr);
      items.push_back(item_of(fr, 0));
      items.push_back(item_of(fr, 1));
    end
    fr = frame_create(6, '{16 * 32, 40});
    frame_items(fr, items);
    rx_items(items);
    wait_station(station_now() + 3000);
    mem_b_gap_permille = 985;
    mem_b_hold = 0;
    wait_station(station_now() + 20000);
    mem_b_gap_permille = 0;
    drain(20);
    if (fr.sends == 0) fail("the frame completed after the held write responses was never sent");
  endtask

  // ==========================================================================
  // Errors
  // ==========================================================================

  task automatic test_errors();
    frame_t fr;
    longint t0;
    logic [31:0] value;
    item_t  items[$];

    mem_read_latency_min = 20;
    mem_read_latency_max = 80;
    start_up(14, 40'h01_2340_0000);
    t0 = next_multiple(station_now() + 2000, 1000);
    flow_context(1, period_of_ns(5000.0), (t0 + 4000) % 5000, 2);
    flow_context(9, period_of_ns(5000.0), (t0 + 4500) % 5000, 2);
    flows_enable(32'h0000_0202);
    wait_station(t0 + 100);

    // protocol errors, each followed by a good frame of the same flow
    items = {};
    fr = frame_create(1, '{200, 300, 64});
    fr.bad = 1;
    items.push_back(item_of(fr, 0));
    items.push_back(item_of(fr, 1, FAULT_TDEST));
    fr = frame_create(1, '{100, 33});
    frame_items(fr, items);
    fr = frame_create(9, '{640, 640});
    fr.bad = 1;
    items.push_back(item_of(fr, 0, FAULT_KEEP));
    fr = frame_create(9, '{64});
    frame_items(fr, items);
    fr = frame_create(1, '{96});
    fr.bad = 1;
    items.push_back(item_of(fr, 0, FAULT_OVERSIZE));
    fr = frame_create(1, '{90, 90});
    items.push_back(item_of(fr, 1));
    rx_items(items);
    items = {};
    if (model.num_flows < 32) begin
      fr = frame_create(1, '{128});
      fr.bad = 1;
      items.push_back(item_of(fr, 0, FAULT_FLOW));
    end
    fr = frame_create(1, '{77, 78});
    frame_items(fr, items);
    fr = frame_create(1, '{50, 60});
    fr.bad = 1;
    items.push_back(item_of(fr, 1));
    fr = frame_create(2, '{60});
    fr.bad = 1;
    frame_items(fr, items);
    rx_items(items);

    // refused context write, the old context keeps ticking
    reg_write(A_CONTEXT + 16'(16 * 1 + 8), 32'd777);
    reg_expect(A_ERROR, 1, "ERROR.ctx_refused");
    reg_write(A_ERROR, 1);
    reg_expect(A_ERROR, 0, "ERROR after clear");

    // memory error responses: counted, sticky, frames still sent
    mem_bresp_error_once = 2;
    mem_rresp_error_once = 2;
    wait_station(t0 + 6000);
    send_frame(9, '{2000, 2000, 2000}, fr);
    send_frame(1, '{2000, 2000, 2000}, fr);
    wait_station(t0 + 16000);
    drain(20);
    mem_bresp_error_once = 0;
    mem_rresp_error_once = 0;
    reg_read(A_STATUS, value);
    if (value[2:0] != {mem_read_errors > 0, mem_write_errors > 0, 1'b1}) begin
      fail($sformatf("CORE_STATUS 0x%08x after %0d write and %0d read error responses", value, mem_write_errors, mem_read_errors));
    end
    if (mem_write_errors == 0 || mem_read_errors == 0) fail("errors test setup: an error response kind was not injected");
    reg_write(A_STATUS, 32'h6);
    reg_expect(A_STATUS, 1, "CORE_STATUS after clearing the error bits");
    counters_check("errors");

    // core register access in core reset
    core_reset_at = $realtime;
    core_rst_n = 1'b0;
    core_reset_seen();
    repeat (20) @(posedge cfg_clk);
    reg_expect(A_COUNTERS, 0, "counter read in core reset");
    reg_expect(A_ID, 32'h4653_5943, "ID in core reset");
    reg_expect(A_ERROR, 2, "ERROR.core_reset_access");
    core_rst_n = 1'b1;
    repeat (30) @(posedge cfg_clk);
    reg_write(A_ERROR, 2);
    reg_expect(A_ERROR, 0, "ERROR after core reset");
    counters_check("errors, after core reset");
    errors_every_flow();
    errors_first_slice();
    errors_unstored_frames();
    errors_later_slice();
  endtask

  // A protocol error past the first beat of a frame's only slice, alone and
  // cutting an open frame of the same flow, read against fixed counts.
  task automatic errors_first_slice();
    frame_t fr;
    int     flow = 5;

    flows_enable(32'd1 << flow);
    for (int open = 0; open < 2; open++) begin
      first_slice_fault(flow, open, FAULT_KEEP, 8, 2, 32'h0000_ffff, "rx_tkeep 0x0000ffff on beat 3 of 8");
      first_slice_fault(flow, open, FAULT_TDEST, 8, 7, '0, "rx_tdest change on beat 8 of 8");
      first_slice_fault(flow, open, FAULT_KEEP, 40, 39, 32'h0000_f0f0, "rx_tkeep 0x0000f0f0 on beat 40 of 40");
      first_slice_fault(flow, open, FAULT_OVERSIZE, 3, 0, '0, "8192nd beat");
    end

    // a good frame at the ring position the drops left
    send_frame(flow, '{100, 40}, fr);
    wait_station(station_now() + 1000);
    finish_check("errors in a first slice");
  endtask

  task automatic first_slice_fault(int flow, bit open, fault_t fault, int beats, int beat, logic [31:0] keep, string what);
    frame_t      cut;
    frame_t      fr;
    item_t       items[$];
    item_t       item;
    logic [31:0] errors_before;
    logic [31:0] dropped_before;
    logic [31:0] errors_after;
    logic [31:0] dropped_after;
    string       when = {what, ", no frame open"};

    reg_read(A_COUNTERS + 16'(4 * CNT_PROTOCOL_ERRORS), errors_before);
    reg_read(A_COUNTERS + 16'(4 * CNT_FRAMES_DROPPED), dropped_before);
    if (open) begin
      when = {what, ", open frame cut"};
      cut = frame_create(flow, '{64, 64});
      cut.bad = 1;
      items.push_back(item_of(cut, 0));
    end
    fr = frame_create(flow, '{32 * beats});
    fr.bad = 1;
    item = item_of(fr, 0, fault);
    item.fault_beat = beat;
    item.fault_keep = keep;
    items.push_back(item);
    rx_items(items);
    repeat (500) @(posedge core_clk);

    reg_read(A_COUNTERS + 16'(4 * CNT_PROTOCOL_ERRORS), errors_after);
    reg_read(A_COUNTERS + 16'(4 * CNT_FRAMES_DROPPED), dropped_after);
    if (errors_after - errors_before != 1) fail($sformatf("%s: CNT_PROTOCOL_ERRORS +%0d, expected +1", when, errors_after - errors_before));
    if (dropped_after - dropped_before != 32'(open)) fail($sformatf("%s: CNT_FRAMES_DROPPED +%0d, expected +%0d", when, dropped_after - dropped_before, open));
    reg_expect(A_FLOW_STATUS + 16'(4 * flow), 0, $sformatf("%s: FLOW_STATUS", when));
  endtask

  // A frame dropped at its first slice, on a disabled flow or for lack of
  // room, counts as dropped only when that slice ends without a fault.
  task automatic errors_unstored_frames();
    frame_t a;
    frame_t b;
    longint t0;
    int     disabled = 3;
    int     flow = 7;
    int     slot;

    start_up(14, 40'h01_2340_0000);

    // A fills units 0 to 12287 and is sent, then B is READY behind it
    t0 = next_multiple(station_now() + 1000, 1000);
    flow_context(flow, period_of_ns(100000.0), (t0 + 33000) % 100000, 2);
    flows_enable(32'd1 << flow);
    wait_station(t0);
    send_frame(flow, '{MAX_BEATS * 32, MAX_BEATS * 32, MAX_BEATS * 32}, a);
    wait_station(t0 + 33100);
    send_frame(flow, '{100 * 32}, b);

    // a disabled flow, while A is sent
    unstored_slice(disabled, FAULT_KEEP, 8, 3, 0, "disabled flow, rx_tkeep 0x0000ffff on beat 4 of 8");
    unstored_slice(disabled, FAULT_KEEP, 8, 0, 0, "disabled flow, rx_tkeep 0x0000ffff on beat 1 of 8");
    unstored_slice(disabled, FAULT_NONE, 8, 0, 1, "disabled flow, no fault");
    drain(40);
    slot = model.flows[flow].slot_of(a.uid);
    if (model.counter[CNT_FRAMES_SENT] != 1 || slot < 0 || model.flows[flow].state[slot] != SLOT_SENT
        || model.flows[flow].newest_ready() != model.flows[flow].slot_of(b.uid) || model.flows[flow].live_slots() != 2
        || model.flows[flow].wp != 12338) begin
      fail("errors test setup: A is not the only SENT frame before B at unit 12288");
    end
    status_check("no room, A SENT and B READY", 32'd1 << flow);

    // the next slice needs unit 0, where A still lies
    unstored_slice(flow, FAULT_KEEP, 10, 3, 0, "no room, rx_tkeep 0x0000ffff on beat 4 of 10");
    unstored_slice(flow, FAULT_KEEP, 10, 0, 0, "no room, rx_tkeep 0x0000ffff on beat 1 of 10");
    unstored_slice(flow, FAULT_NONE, 10, 0, 1, "no room, no fault");
    status_check("no room, after the dropped slices", 32'd1 << flow);
    finish_check("frames dropped at their first slice");
  endtask

  // One slice that is both first and last of its frame, read against fixed counts
  task automatic unstored_slice(int flow, fault_t fault, int beats, int beat, int dropped, string what);
    frame_t      fr;
    item_t       items[$];
    item_t       item;
    logic [31:0] errors_before;
    logic [31:0] dropped_before;
    logic [31:0] errors_after;
    logic [31:0] dropped_after;
    int          errors = fault != FAULT_NONE;

    reg_read(A_COUNTERS + 16'(4 * CNT_PROTOCOL_ERRORS), errors_before);
    reg_read(A_COUNTERS + 16'(4 * CNT_FRAMES_DROPPED), dropped_before);
    fr = frame_create(flow, '{32 * beats});
    fr.bad = 1;
    item = item_of(fr, 0, fault);
    item.fault_beat = beat;
    item.fault_keep = 32'h0000_ffff;
    items.push_back(item);
    rx_items(items);
    repeat (500) @(posedge core_clk);

    reg_read(A_COUNTERS + 16'(4 * CNT_PROTOCOL_ERRORS), errors_after);
    reg_read(A_COUNTERS + 16'(4 * CNT_FRAMES_DROPPED), dropped_after);
    if (errors_after - errors_before != 32'(errors)) fail($sformatf("%s: CNT_PROTOCOL_ERRORS +%0d, expected +%0d", what, errors_after - errors_before, errors));
    if (dropped_after - dropped_before != 32'(dropped)) fail($sformatf("%s: CNT_FRAMES_DROPPED +%0d, expected +%0d", what, dropped_after - dropped_before, dropped));
  endtask

  // A later slice of a flow with no frame open is one protocol error,
  // whatever faults of its own it carries. Each case has a flow of its own,
  // and the frame that follows the slice must be the one sent at the tick.
  task automatic errors_later_slice();
    frame_t      good[MAX_FLOWS];
    int          sent_before[MAX_FLOWS];
    int          flows = 9;
    logic [31:0] mask = '0;
    longint      tick_time;

    tick_time = next_multiple(station_now() + 50000, 1000);
    for (int f = 1; f <= flows; f++) begin
      flow_context(f, period_of_ns(1.0e9), tick_time % 1_000_000_000, 2);
      mask[f] = 1'b1;
    end
    flows_enable(mask);

    later_slice(1, FAULT_KEEP,     8, 3, 32'h0000_ffff, "rx_tkeep 0x0000ffff on beat 4 of 8", good[1]);
    later_slice(2, FAULT_KEEP,     8, 1, 32'h0000_ffff, "rx_tkeep 0x0000ffff on beat 2 of 8", good[2]);
    later_slice(3, FAULT_KEEP,     8, 7, 32'h0000_f0f0, "rx_tkeep 0x0000f0f0 on beat 8 of 8", good[3]);
    later_slice(4, FAULT_KEEP,     8, 0, 32'h0000_ffff, "rx_tkeep 0x0000ffff on beat 1 of 8", good[4]);
    later_slice(5, FAULT_TDEST,    8, 3, '0,            "rx_tdest change on beat 4 of 8", good[5]);
    later_slice(6, FAULT_TDEST,    8, 7, '0,            "rx_tdest change on beat 8 of 8", good[6]);
    later_slice(7, FAULT_KEEP,     1, 0, 32'h0000_f0f0, "rx_tkeep 0x0000f0f0 on beat 1 of 1", good[7]);
    later_slice(8, FAULT_NONE,     1, 0, '0,            "one beat, no fault of its own", good[8]);
    later_slice(9, FAULT_OVERSIZE, 3, 0, '0,            "8192nd beat", good[9]);
    if (station_now() > tick_time - 2000) fail("errors test setup: the later slices ran into the tick");

    for (int f = 1; f <= flows; f++) sent_before[f] = flow_frames[f];
    wait_station(tick_time + 3000);
    for (int f = 1; f <= flows; f++) begin
      if (flow_frames[f] != sent_before[f] + 1 || last_uid[f] != good[f].uid) begin
        fail($sformatf("later slice on flow %0d: %0d frames sent at the tick, the last uid %0d, expected one, uid %0d",
                       f, flow_frames[f] - sent_before[f], last_uid[f], good[f].uid));
      end
    end
    finish_check("later slices with no frame open");
  endtask

  // A complete frame of two slices, then one slice marked last only, read
  // against fixed counts, then a good frame of the same flow
  task automatic later_slice(int flow, fault_t fault, int beats, int beat, logic [31:0] keep, string what,
                             output frame_t good);
    frame_t      complete;
    frame_t      fr;
    item_t       items[$];
    item_t       item;
    logic [31:0] errors_before;
    logic [31:0] dropped_before;
    logic [31:0] slices_before;
    logic [31:0] errors_after;
    logic [31:0] dropped_after;
    logic [31:0] slices_after;
    string       when = {"later slice, ", what};

    complete = frame_create(flow, '{100, 64});
    frame_items(complete, items);
    rx_items(items);
    repeat (500) @(posedge core_clk);

    reg_read(A_COUNTERS + 16'(4 * CNT_PROTOCOL_ERRORS), errors_before);
    reg_read(A_COUNTERS + 16'(4 * CNT_FRAMES_DROPPED), dropped_before);
    reg_read(A_COUNTERS + 16'(4 * CNT_SLICES), slices_before);
    fr = frame_create(flow, '{64, 32 * beats});
    fr.bad = 1;
    item = item_of(fr, 1, fault);
    item.fault_beat = beat;
    item.fault_keep = keep;
    items = {};
    items.push_back(item);
    rx_items(items);
    repeat (500) @(posedge core_clk);

    reg_read(A_COUNTERS + 16'(4 * CNT_PROTOCOL_ERRORS), errors_after);
    reg_read(A_COUNTERS + 16'(4 * CNT_FRAMES_DROPPED), dropped_after);
    reg_read(A_COUNTERS + 16'(4 * CNT_SLICES), slices_after);
    if (errors_after - errors_before != 1) fail($sformatf("%s: CNT_PROTOCOL_ERRORS +%0d, expected +1", when, errors_after - errors_before));
    if (dropped_after != dropped_before) fail($sformatf("%s: CNT_FRAMES_DROPPED +%0d, expected +0", when, dropped_after - dropped_before));
    if (slices_after != slices_before) fail($sformatf("%s: CNT_SLICES +%0d, expected +0", when, slices_after - slices_before));
    status_check(when, 32'd1 << flow);

    send_frame(flow, '{70, 20}, good);
  endtask

  // Writes every flow's context with a tick far away, so that frames stay
  // READY and only the room rules free them.
  task automatic contexts_quiet();
    longint period = period_of_ns(1.0e9);
    for (int f = 0; f < model.num_flows; f++) flow_context(f, period, (station_now() + 500_000_000) % 1_000_000_000, 2);
  endtask

  // Every flow meets each kind of drop while the others hold open frames in
  // other slots, and the slices behind each drop are discarded uncounted.
  task automatic errors_every_flow();
    frame_t open_frame[MAX_FLOWS];
    frame_t fr;
    item_t  items[$];
    int     flows;
    longint tick_time;

    configure(14, 40'h01_2340_0000);
    discard_slice();
    flows = model.num_flows;

    // one tick of every flow, after the drops below
    tick_time = next_multiple(station_now() + 60000, 1000);
    for (int f = 0; f < flows; f++) flow_context(f, period_of_ns(1.0e9), tick_time % 1_000_000_000, 2);
    flows_enable(flows == 32 ? 32'hffff_ffff : (32'd1 << flows) - 1);

    // a different number of stored frames on each flow
    items = {};
    for (int f = 0; f < flows; f++) begin
      for (int k = 0; k <= f % 3; k++) begin
        fr = frame_create(f, '{32});
        frame_items(fr, items);
      end
    end
    rx_items(items);

    // open frames on every flow, then a protocol error in each and the rest of its slices
    items = {};
    for (int f = 0; f < flows; f++) begin
      open_frame[f] = frame_create(f, '{32, 96, 40, 50});
      open_frame[f].bad = 1;
      items.push_back(item_of(open_frame[f], 0));
    end
    for (int f = 0; f < flows; f++) begin
      items.push_back(item_of(open_frame[f], 1, f % 2 == 0 ? FAULT_KEEP : FAULT_TDEST));
      items.push_back(item_of(open_frame[f], 2));
      items.push_back(item_of(open_frame[f], 3));
    end
    rx_items(items);

    // open frames cut by the next first slice of their flow
    items = {};
    for (int f = 0; f < flows; f++) begin
      open_frame[f] = frame_create(f, '{64, 64});
      open_frame[f].bad = 1;
      items.push_back(item_of(open_frame[f], 0));
    end
    for (int f = 0; f < flows; f++) begin
      fr = frame_create(f, '{70, 20});
      frame_items(fr, items);
    end
    rx_items(items);

    // 65th slice, then the rest of the frame
    items = {};
    for (int f = 0; f < flows; f++) begin
      int sizes[$];
      for (int k = 0; k < 67; k++) sizes.push_back(1 + (k + f) % 32);
      open_frame[f] = frame_create(f, sizes);
      open_frame[f].bad = 1;
    end
    for (int k = 0; k < 67; k++) begin
      for (int f = 0; f < flows; f++) items.push_back(item_of(open_frame[f], k));
    end
    rx_items(items);

    // a good frame on every flow
    items = {};
    for (int f = 0; f < flows; f++) begin
      fr = frame_create(f, '{33, 65});
      frame_items(fr, items);
    end
    rx_items(items);
    wait_station(station_now() + 3000);
    status_check("errors on every flow", flows == 32 ? 32'hffff_ffff : (32'd1 << flows) - 1);

    // Four to seven more frames on each flow, a different count for flows
    // whose numbers differ in one bit, leave the slots in different age
    // orders. The last frame makes room and is dropped, and the tick must
    // then send the newest of the frames beside it.
    for (int round = 0; round < 7; round++) begin
      items = {};
      for (int f = 0; f < flows; f++) begin
        if (round < 4 + (f + f / 4 + f / 16) % 4) begin
          fr = frame_create(f, '{random_range(1, 64)});
          frame_items(fr, items);
        end
      end
      rx_items(items);

      // The TLL takes about one frame a visit interval, so a round needs
      // about 700 ns before all of its frames are READY.
      wait_station(station_now() + 1500);
    end
    items = {};
    for (int f = 0; f < flows; f++) begin
      open_frame[f] = frame_create(f, '{32, 96, 32});
      open_frame[f].bad = 1;
      items.push_back(item_of(open_frame[f], 0));
      items.push_back(item_of(open_frame[f], 1, FAULT_KEEP));
    end
    rx_items(items);
    if (station_now() > tick_time - 2000) fail("errors test setup: the drops ran into the tick");
    wait_station(tick_time + 3000);
    finish_check("errors on every flow");
  endtask

  // ==========================================================================
  // Collide
  // ==========================================================================

  task automatic test_collide();
    frame_t fr;
    longint t0;
    longint tick_time;
    logic [31:0] value;
    item_t  items[$];

    mem_read_latency_min = 150;
    mem_read_latency_max = 150;
    mem_r_gap_permille = 300;
    mem_b_gap_permille = 200;
    start_up(14, 40'h05_5550_0000);

    // held write responses released shortly before a common tick, then 2 us before it
    collide_held(120, '{0, 2, 4, 6, 8, 10, 12, 14, 16});
    collide_held(2000, '{0, 2, 4, 6, 8, 10, 12, 14, 16});

    relax();
    t0 = next_multiple(station_now() + 2000, 1500);
    flow_context(4, period_of_ns(1500.0), t0 % 1500, 0);
    flow_context(11, period_of_ns(1200.0), (t0 + 600) % 1200, 0);
    flows_enable(32'h0000_0810);

    // three one-beat frames between ticks, the fourth first slice swept across the tick
    for (int period = 0; period < 48; period++) begin
      tick_time = t0 + longint'(period + 1) * 1500;
      items = {};
      for (int k = 0; k < 3; k++) begin
        fr = frame_create(4, '{random_range(1, 32)});
        frame_items(fr, items, 2);
        fr = frame_create(11, '{random_range(1, 32)});
        frame_items(fr, items, 1);
      end
      wait_station(tick_time - 1300);
      rx_items(items);
      wait_station(tick_time - 120 + period * 5);
      fr = frame_create(4, '{random_range(1, 32), random_range(1, 32)});
      send_frame(4, fr.slice_bytes, fr);
      if (period % 16 == 15) begin
        reg_read(A_FLOW_STATUS + 4 * 4, value);
        begin
          int filling = 0;
          for (int s = 0; s < SLOTS; s++) if (value[3*s +: 3] == 1) filling++;
          if (filling > 1) fail($sformatf("FLOW_STATUS[4] 0x%04x shows two FILLING slots", value));
        end
      end
    end
    wait_station(station_now() + 3000);
    flows_enable(0);
    drain(20);
    counters_check("collide");
    collide_accept_order();
    egress_stalls();
  endtask

  // Ten one-beat frames of flows 0, 2, ... 18 end in flow order with their
  // write responses held, which then return in ten cycles. Each frame is
  // accepted at its flow's next visit, two positions after the one before,
  // so flow 18's frame is READY for its tick 150 ns later. The other flows
  // tick 600 ns apart, which keeps the reader on one frame at a time.
  task automatic collide_accept_order();
    frame_t fr;
    frame_t order[$];
    item_t  items[$];
    longint tick_time;
    longint period = 64'd1_000_000;
    int     reads[MAX_FLOWS];
    int     sent = 0;
    logic [31:0] mask = 0;

    mem_b_gap_permille = 0;
    tick_time = next_multiple(station_now() + 4000, 1000);
    for (int k = 0; k < 10; k++) begin
      int  flow = 2 * k;
      longint own_tick = flow == 18 ? tick_time : tick_time + 600 * (k + 1);
      flow_context(flow, period_of_ns(real'(period)), own_tick % period, 0);
      mask[flow] = 1'b1;
    end
    flows_enable(mask);

    // frames in flow order, responses held
    mem_b_hold = 1;
    for (int k = 0; k < 10; k++) begin
      fr = frame_create(2 * k, '{random_range(1, 32)});
      frame_items(fr, items);
      order.push_back(fr);
    end
    rx_items(items);
    while (b_queue.size() + aw_queue.size() < 10) @(posedge core_clk);
    if (station_now() > tick_time - 1000) fail("collide, completion order: setup ran into the tick");
    foreach (reads[f]) reads[f] = ar_count[f];
    wait_station(tick_time - 150);
    mem_b_hold = 0;

    wait_station(tick_time + 800);
    if (ar_count[18] == reads[18]) begin
      fail("collide, completion order: flow 18's frame, tenth to end and answered 150 ns before its tick, was not sent at the tick");
    end
    wait_station(tick_time + 600 * 10 + 1000);
    foreach (order[k]) begin
      if (ar_count[order[k].flow] == reads[order[k].flow]) fail($sformatf("collide, completion order: flow %0d sent nothing at its tick", order[k].flow));
      else sent++;
    end
    note($sformatf("collide, completion order: %0d of 10 frames sent at their ticks", sent));
    flows_enable(0);
    drain(20);
  endtask

  // One one-beat frame of each flow is written while every write response is
  // held, so none of them can be complete. The responses are released
  // release_ns before one tick that all the flows share, which then chooses
  // each frame once they are READY, and the tick one period later repeats
  // it. The scoreboard checks every write, read and egress beat, and no read
  // may reach a unit before its write response.
  task automatic collide_held(longint release_ns, int flows[$]);
    string       name = $sformatf("collide, held responses released %0d ns before the tick", release_ns);
    int          failures_before = failures + model.errors;
    longint      period = 5000;
    longint      tick_time;
    logic [31:0] mask = 0;
    frame_t      frames[$];
    frame_t      fr;
    item_t       items[$];
    int          sent_before[$];

    foreach (flows[i]) mask[flows[i]] = 1'b1;
    foreach (flows[i]) sent_before.push_back(flow_frames[flows[i]]);
    tick_time = next_multiple(station_now() + 7000, 1000);
    foreach (flows[i]) flow_context(flows[i], period_of_ns(real'(period)), tick_time % period, 0);
    wait_station(tick_time - 4800);
    flows_enable(mask);

    // one one-beat frame a flow, every write response held
    mem_b_hold = 1;
    foreach (flows[i]) begin
      fr = frame_create(flows[i], '{random_range(1, 32)});
      frames.push_back(fr);
      frame_items(fr, items);
    end
    rx_items(items);
    wait_station(station_now() + 300);
    if (b_outstanding != flows.size() || aw_queue.size() != 0) begin
      fail($sformatf("%s: %0d write bursts await a response, %0d their data, expected %0d and 0", name,
                     b_outstanding, aw_queue.size(), flows.size()));
    end
    status_check($sformatf("%s, responses held", name), mask);
    foreach (frames[i]) if (frames[i].stored) fail($sformatf("%s: frame %0d of flow %0d READY before its write response", name, frames[i].uid, frames[i].flow));

    // release, the common tick and the repeat one period later
    if (station_now() > tick_time - release_ns) fail($sformatf("%s: setup ran to %0d ns before the tick", name, tick_time - station_now()));
    wait_station(tick_time - release_ns);
    mem_b_hold = 0;
    note($sformatf("%s: responses released at %0d ns before the tick", name, tick_time - station_now()));
    wait_station(tick_time + 3000);
    foreach (frames[i]) begin
      int sent = flow_frames[flows[i]] - sent_before[i];
      if (sent != 1) fail($sformatf("%s: flow %0d sent %0d frames after the tick, expected its frame %0d once", name, flows[i], sent, frames[i].uid));
    end
    status_check($sformatf("%s, after the tick", name), mask);
    wait_station(tick_time + period + 3000);
    foreach (frames[i]) begin
      int sent = flow_frames[flows[i]] - sent_before[i];
      if (sent != 2) fail($sformatf("%s: flow %0d sent %0d frames after the repeat tick, expected its frame %0d twice", name, flows[i], sent, frames[i].uid));
    end
    finish_check(name);
    if (failures + model.errors == failures_before) note($sformatf("%s: ITEM PASS", name));
    else note($sformatf("%s: ITEM FAIL (%0d failures)", name, failures + model.errors - failures_before));
  endtask

  // ==========================================================================
  // Egress stalls
  // ==========================================================================

  // Idle egress cycles allowed after a stall of tx_tready of any length
  // while the read buffer holds beats
  localparam int STALL_IDLE        = 0;
  localparam int STALL_SAMPLES     = 100;
  localparam int STALL_LEVEL_MIN   = 16;

  // tx_tready pattern, high for 12 to 24 cycles and then low for stall_cycles
  int  stall_cycles = 0;
  int  stall_high_left = 0;
  int  stall_low_left = 0;

  function automatic bit stall_now();
    if (stall_cycles == 0 && stall_low_left == 0) return 0;
    if (stall_high_left > 0) begin
      stall_high_left--;
      return 0;
    end
    if (stall_low_left == 0) stall_low_left = stall_cycles;
    stall_low_left--;
    if (stall_low_left == 0) stall_high_left = random_range(12, 24);
    return 1;
  endfunction

  // Each stall is followed until the next one begins. It counts when a beat
  // was on offer as it began and the beats received from memory less those
  // sent stay at STALL_LEVEL_MIN or more until the next stall.
  bit  stall_watch = 0;
  int  stall_level = 0;
  int  stall_run = 0;
  bit  stall_offered = 0;
  bit  stall_follow = 0;
  int  stall_length = 0;
  int  stall_idle = 0;
  int  stall_level_low = 0;
  int  stall_count[5];
  int  stall_idle_total[5];
  int  stall_idle_max[5];
  int  stall_over[5];
  int  stall_spread[5][25];

  always @(posedge core_clk) stall_step();

  function automatic void stall_close();
    int length = stall_length > 4 ? 4 : stall_length;
    stall_follow = 0;
    if (!stall_offered || stall_level_low < STALL_LEVEL_MIN) return;
    stall_count[length]++;
    stall_idle_total[length] += stall_idle;
    if (stall_idle > stall_idle_max[length]) stall_idle_max[length] = stall_idle;
    if (stall_idle > STALL_IDLE) stall_over[length]++;
    stall_spread[length][stall_idle > 24 ? 24 : stall_idle]++;
  endfunction

  function automatic void stall_step();
    if (!stall_watch || !core_rst_n) begin
      stall_run = 0;
      stall_follow = 0;
      return;
    end
    if (mem_rvalid && mem_rready) stall_level++;
    if (tx_tvalid && tx_tready) stall_level--;
    if (!tx_tready) begin
      if (stall_follow) stall_close();
      if (stall_run == 0) stall_offered = tx_tvalid;
      stall_run++;
    end else begin
      if (stall_run > 0) begin
        stall_follow = 1;
        stall_length = stall_run;
        stall_idle = 0;
        stall_level_low = stall_level;
        stall_run = 0;
      end
      if (stall_follow) begin
        if (!tx_tvalid) stall_idle++;
        if (stall_level < stall_level_low) stall_level_low = stall_level;
      end
    end
  endfunction

  // Twelve flows send frames of 16 slices of 8 to 40 beats at one tick and
  // repeat them at the next, behind a read latency of 150 cycles. tx_tready
  // drops for one cycle every 13 to 25 cycles, then for two and for four.
  task automatic egress_stalls();
    string  name = "egress stalls";
    longint period = 8000;
    longint tick_time;
    int     lengths[3] = '{1, 2, 4};
    frame_t fr;
    item_t  items[$];
    int     sizes[$];

    mem_read_latency_min = 150;
    mem_read_latency_max = 150;
    mem_r_gap_permille = 0;
    mem_b_gap_permille = 0;
    tx_ready_permille = 1000;
    tick_time = next_multiple(station_now() + 3000 + period, 1000);
    for (int f = 0; f < 12; f++) flow_context(f, period_of_ns(real'(period)), tick_time % period, 0);
    wait_station(tick_time - period + 100);
    flows_enable(32'h0000_0fff);

    // frames stored before the tick
    for (int f = 0; f < 12; f++) begin
      sizes = {};
      for (int s = 0; s < 16; s++) sizes.push_back(32 * (random_range(8, 40) - 1) + random_range(1, 32));
      fr = frame_create(f, sizes);
      frame_items(fr, items);
    end
    rx_items(items);
    if (station_now() > tick_time - 1300) fail($sformatf("%s: frames written only %0d ns before the tick", name, tick_time - station_now()));
    wait_station(tick_time - 1300);
    for (int f = 0; f < 12; f++) begin
      logic [31:0] value;
      bit          ready = 0;
      reg_read(A_FLOW_STATUS + 16'(4 * f), value);
      for (int s = 0; s < SLOTS; s++) if (value[3*s +: 3] == 3'(SLOT_READY)) ready = 1;
      if (!ready) fail($sformatf("%s: FLOW_STATUS[%0d] reads 0x%04x, no frame READY before the tick", name, f, value));
    end

    // stalls of each length until enough are measured
    stall_level = 0;
    foreach (stall_count[i]) begin
      stall_count[i] = 0;
      stall_idle_total[i] = 0;
      stall_idle_max[i] = 0;
      stall_over[i] = 0;
      foreach (stall_spread[i][n]) stall_spread[i][n] = 0;
    end
    stall_watch = 1;
    foreach (lengths[i]) begin
      stall_cycles = lengths[i];
      while (stall_count[lengths[i]] < STALL_SAMPLES && station_now() < tick_time + 2 * period) @(posedge core_clk);
    end
    stall_cycles = 0;
    stall_watch = 0;

    foreach (lengths[i]) begin
      int    length = lengths[i];
      string spread = "";
      foreach (stall_spread[length][n]) begin
        if (stall_spread[length][n] > 0) spread = {spread, $sformatf(", %0d with %0d", stall_spread[length][n], n)};
      end
      note($sformatf("%s of %0d cycles: %0d measured, %0d idle cycles after them%s", name, length,
                     stall_count[length], stall_idle_total[length], spread));
      if (stall_count[length] < STALL_SAMPLES) begin
        fail($sformatf("%s of %0d cycles: %0d measured with beats waiting, expected %0d", name, length, stall_count[length], STALL_SAMPLES));
      end
      if (stall_over[length] > 0) begin
        fail($sformatf("%s of %0d cycles: %0d of %0d followed by more than %0d idle cycles (%0d in all, up to %0d after one)", name, length,
                       stall_over[length], stall_count[length], STALL_IDLE, stall_idle_total[length], stall_idle_max[length]));
      end
    end
    flows_enable(0);
    drain(20);
  endtask

  // ==========================================================================
  // One-beat frames
  // ==========================================================================

  // One-beat frames of every flow in turn arrive at one beat per rx cycle,
  // so frames complete as fast as beats arrive and must not hold up rx.
  task automatic test_tiny();
    frame_t fr;
    item_t  items[$];
    int     flows;
    int     permille;

    mem_write_latency_min = 10;
    mem_write_latency_max = 40;
    start_up(14, 40'h09_0000_0000);
    relax();
    flows = model.num_flows;
    contexts_quiet();
    flows_enable(flows == 32 ? 32'hffff_ffff : (32'd1 << flows) - 1);
    for (int round = 0; round < 60; round++) begin
      for (int f = 0; f < flows; f++) begin
        fr = frame_create(f, '{random_range(1, 32)});
        frame_items(fr, items);
      end
    end
    rx_window_open = 1;
    rx_window_first = -1;
    rx_window_beats = 0;
    rx_items(items);
    rx_window_open = 0;
    permille = int'((rx_window_beats * 1000) / (rx_cycle - rx_window_first - 1));
    note($sformatf("tiny frames: %0d beats in %0d rx cycles", rx_window_beats, rx_cycle - rx_window_first - 1));
    if (permille < 1000) fail($sformatf("one-beat frames of every flow in turn enter at %0d per mille", permille));

    // the same from one flow
    items = {};
    for (int k = 0; k < 400; k++) begin
      fr = frame_create(0, '{random_range(1, 32)});
      frame_items(fr, items);
    end
    rx_window_open = 1;
    rx_window_first = -1;
    rx_window_beats = 0;
    rx_items(items);
    rx_window_open = 0;
    permille = int'((rx_window_beats * 1000) / (rx_cycle - rx_window_first - 1));
    note($sformatf("tiny frames of one flow: %0d beats in %0d rx cycles", rx_window_beats, rx_cycle - rx_window_first - 1));
    if (permille < 1000) fail($sformatf("one-beat frames of one flow enter at %0d per mille", permille));
    wait_station(station_now() + 3000);
    flows_enable(0);
    drain(20);
  endtask

  // ==========================================================================
  // Timestamp loop and tick times
  // ==========================================================================

  task automatic test_tll();
    frame_t fr;
    longint t0;
    longint tick_time;
    longint period_fx;
    longint phase;
    int     reads;
    int     guard = 20;
    item_t  items[$];

    mem_read_latency_min = 30;
    mem_read_latency_max = 90;
    start_up(14, 40'h07_0000_0000);

    // completion jittered around the tick, guard of 2560 ns
    t0 = next_multiple(station_now() + 3000, 10000);
    void'($value$plusargs("tll_guard=%d", guard));
    flow_context(8, period_of_ns(10000.0), t0 % 10000, guard);
    flows_enable(32'h0000_0100);
    for (int k = 0; k < 7; k++) begin
      tick_time = t0 + longint'(k + 1) * 10000;
      wait_station(tick_time - 200 + random_range(0, 600) - 300);
      send_frame(8, '{300, 64}, fr);
    end
    wait_station(t0 + 80000 + 3000);
    flows_enable(0);
    drain(10);
    if (model.counter[CNT_REPEATS] != 0 || model.counter[CNT_FRAMES_DROPPED] != 0) begin
      fail("jitter test setup: the model expects repeats or drops");
    end
    counters_check("tll, jitter");
    tll_every_flow(guard);

    // re-enable with a new phase, from a fresh start so that each part stands alone
    start_up(14, 40'h07_0000_0000);
    t0 = next_multiple(station_now() + 3000, 10000);
    flow_context(10, period_of_ns(10000.0), t0 % 10000, 2);
    flows_enable(32'h0000_0400);
    wait_station(t0 + 500);
    send_frame(10, '{64}, fr);
    wait_station(t0 + 12000);
    flows_enable(32'h0000_0000);
    flow_context(10, period_of_ns(10000.0), (t0 + 5000) % 10000, 2);
    flows_enable(32'h0000_0400);
    send_frame(10, '{65}, fr);
    reads = ar_count[10];
    wait_station(t0 + 16000);
    if (ar_count[10] == reads) fail("re-enabled flow 10 did not tick at its new phase");
    reads = ar_count[10];
    wait_station(t0 + 21000);
    if (ar_count[10] != reads) fail("re-enabled flow 10 ticked at its old phase");
    flows_enable(32'h0000_0000);
    drain(10);
    counters_check("tll, re-enable");

    // 59.94 Hz period with station time stepped a period at a time
    start_up(14, 40'h07_0000_0000);
    period_fx = period_of_ns(1.0e9 / 59.94);
    phase = 1234567;
    flow_context(12, period_fx, phase, 0);
    station_hold(64'd2_000_000_000, 40);
    flows_enable(32'h0000_1000);
    station_hold(64'd2_000_001_000, 40);
    send_frame(12, '{32}, fr);
    station_hold(64'd2_000_002_000, 40);
    for (int k = 1; k <= 40; k++) begin
      tick_time = model.flows[12].next_fx >>> 16;
      reads = ar_count[12];
      station_hold(tick_time - 3, 60);
      if (ar_count[12] != reads) fail($sformatf("flow 12 ticked before tick %0d at %0d ns", k, tick_time));
      station_hold(tick_time + 2, 60);
      if (ar_count[12] == reads) fail($sformatf("flow 12 missed tick %0d at %0d ns", k, tick_time));
    end
    station_run = 1'b1;
    flows_enable(0);
    drain(10);
    counters_check("tll, 59.94 Hz");

    // phases ahead of station time, one of them a whole number of periods ahead
    start_up(14, 40'h07_0000_0000);
    tll_phase_ahead(14, period_of_ns(7777.25), 64'd900_000_123, 64'd600_000_000, 4);
    tll_phase_ahead(15, period_of_ns(8000.0), 64'd900_000_000, 64'd820_000_000, 3);
    if (model.flows[15].next_fx >>> 16 != 64'd820_032_000) fail("phase test setup: flow 15 did not start one period after the held time");
    counters_check("tll, phase ahead of station time");
    tll_skipped_frames();
  endtask

  // Twelve flows tick together every 20 us. Flow 3 skips frame 4, sends frame 6
  // 300 ns late and skips frame 9. Flow 4 skips frames 3 and 4 and sends
  // frame 6 11 us ahead of its prediction. Flow 5 sends frame 5 6 us early,
  // so the loop steps early and must then stamp frames 6 and 7 at their
  // completion. Flow 6 skips frame 4 and completes frame 5 after its own
  // tick, so the late step must not delay the stamps of frames 6 to 9.
  // Flows 7 to 9 send frames of two slices. Flow 7 completes frame 3, the
  // frame that locks, 1 us late. Flow 8 completes frame 2, the frame that
  // enters CONFIRMING, 1 us early, and flow 9 completes it 1 us late. The
  // loop must still lock on the source period. Flow 10 completes its frames
  // 2 us before each tick, frame 8 6 us earlier, which steps early, and
  // frame 9 1,480 ns earlier. The gaps of frames 9 and 10 then lie on the
  // same side of the period, and the loop must confirm again at frame 11
  // and lock on the source period at frame 12, or frames 13 to 16 are
  // stamped after their ticks. Flows 11 to 14 send frames of two slices,
  // with two successive frames displaced before the lock, so that the loop
  // locks on a period longer than the source's, and no later frame may be
  // stamped after its completion. Flow 11 completes its frames 3 us before
  // each tick, frames 0 and 1 2.5 us and 1.3 us earlier (locked on 21.2 us).
  // Flow 12 completes its frames 4 us before each tick, frame 3 4.32 us
  // earlier, which steps early, and frame 4 2.16 us earlier (locked on
  // 22.16 us). Flow 13 completes its frames 4 us before each tick, frames 2
  // and 3 1.2 us and 2.4 us later (locked on 21.2 us). Flow 14 completes its
  // frames 2 us before each tick, frame 1 0.7 us later and frame 2 0.7 us
  // earlier (locked on 20.7 us). Station time is held at every
  // completion and every tick, so each stamp is exact, and the frames that
  // leave at each tick are compared with a fixed list.
  task automatic tll_skipped_frames();
    localparam int     FLOWS = 12;
    localparam int     TICKS = 17;
    localparam longint PERIOD = 20000;
    int      flow_of[FLOWS] = '{3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14};
    int      slices[FLOWS] = '{1, 1, 1, 1, 2, 2, 2, 1, 2, 2, 2, 2};

    // A lead is the completion ahead of its tick in ns, 0 for a skipped
    // frame. A negative lead completes the frame after its own tick.
    longint  lead[FLOWS][TICKS] = '{'{4000, 4000, 4000, 4000,    0,  4000,  3700, 4000, 4000,    0, 4000, 4000, 4000, 4000,
                                      4000, 4000, 4000},
                                    '{4000, 4000, 4000,    0,    0,  4000, 15000, 4000, 4000, 4000, 4000, 4000, 4000, 4000,
                                      4000, 4000, 4000},
                                    '{4000, 4000, 4000, 4000, 4000, 10000,  4000, 4000, 4000, 4000, 4000, 4000, 4000, 4000,
                                      4000, 4000, 4000},
                                    '{1500, 1500, 1500, 1500,    0, -1500,  1500, 1500, 1500, 1500, 1500, 1500, 1500, 1500,
                                      1500, 1500, 1500},
                                    '{3000, 3000, 3000, 2000, 3000,  3000,  3000, 3000, 3000, 3000, 3000, 3000, 3000, 3000,
                                      3000, 3000, 3000},
                                    '{2500, 2500, 3500, 2500, 2500,  2500,  2500, 2500, 2500, 2500, 2500, 2500, 2500, 2500,
                                      2500, 2500, 2500},
                                    '{2500, 2500, 1500, 2500, 2500,  2500,  2500, 2500, 2500, 2500, 2500, 2500, 2500, 2500,
                                      2500, 2500, 2500},
                                    '{2000, 2000, 2000, 2000, 2000,  2000,  2000, 2000, 8000, 3480, 2000, 2000, 2000, 2000,
                                      2000, 2000, 2000},
                                    '{5500, 4300, 3000, 3000, 3000,  3000,  3000, 3000, 3000, 3000, 3000, 3000, 3000, 3000,
                                      3000, 3000, 3000},
                                    '{4000, 4000, 4000, 8320, 6160,  4000,  4000, 4000, 4000, 4000, 4000, 4000, 4000, 4000,
                                      4000, 4000, 4000},
                                    '{4000, 4000, 2800, 1600, 4000,  4000,  4000, 4000, 4000, 4000, 4000, 4000, 4000, 4000,
                                      4000, 4000, 4000},
                                    '{2000, 1300, 2700, 2000, 2000,  2000,  2000, 2000, 2000, 2000, 2000, 2000, 2000, 2000,
                                      2000, 2000, 2000}};
    int      sends[FLOWS][TICKS] = '{'{0, 1, 2, 3, 3, 5, 6, 7, 8, 8, 10, 11, 12, 13, 14, 15, 16},
                                     '{0, 1, 2, 2, 2, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 16},
                                     '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 16},
                                     '{0, 1, 2, 3, 3, 3, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 16},
                                     '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 16},
                                     '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 16},
                                     '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 16},
                                     '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 16},
                                     '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 16},
                                     '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 16},
                                     '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 16},
                                     '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 16}};
    frame_t  frames[FLOWS][TICKS];
    int      sent_before[FLOWS];
    int      order[$];
    int      ready;
    int      repeats;
    int      dropped;
    longint  t0;

    start_up(14, 40'h07_0000_0000);
    t0 = next_multiple(station_now() + 30000, PERIOD);
    for (int i = 0; i < FLOWS; i++) flow_context(flow_of[i], period_of_ns(20000.0), t0 % PERIOD, 0);
    station_hold(t0 - 10000, 10);
    flows_enable(32'h0000_7ff8);
    for (int i = 0; i < FLOWS; i++) egress_log_uid[flow_of[i]].delete();
    for (int i = 0; i < FLOWS; i++) egress_log_repeat[flow_of[i]].delete();
    egress_log_on = 1;

    for (int k = 0; k < TICKS; k++) begin
      longint tick_time = t0 + longint'(k) * PERIOD;

      // completions in time order
      order.delete();
      for (int i = 0; i < FLOWS; i++) begin
        int place = 0;
        if (lead[i][k] == 0) continue;
        while (place < order.size() && lead[order[place]][k] >= lead[i][k]) place++;
        order.insert(place, i);
      end

      // completions ahead of the tick
      foreach (order[n]) begin
        int i = order[n];
        if (lead[i][k] > 0) tll_complete(flow_of[i], k, tick_time - lead[i][k], slices[i], frames[i][k]);
      end

      // tick
      for (int i = 0; i < FLOWS; i++) sent_before[i] = egress_log_uid[flow_of[i]].size();
      station_hold(tick_time + 2, 80);
      for (int i = 0; i < FLOWS; i++) begin
        int    flow = flow_of[i];
        int    want = sends[i][k];
        bit    repeat_send = k > 0 && sends[i][k - 1] == want;
        int    uid;
        int    seen = -1;
        string seen_mark = "";
        string want_mark = "";
        if (egress_log_uid[flow].size() != sent_before[i] + 1) begin
          fail($sformatf("skipped frames: tick %0d of flow %0d sends %0d frames, expected frame %0d", k, flow,
                         egress_log_uid[flow].size() - sent_before[i], want));
          continue;
        end
        uid = egress_log_uid[flow][sent_before[i]];
        for (int j = 0; j < TICKS; j++) if (frames[i][j] != null && frames[i][j].uid == uid) seen = j;
        if (egress_log_repeat[flow][sent_before[i]]) seen_mark = " (repeat)";
        if (repeat_send) want_mark = " (repeat)";
        if (uid != frames[i][want].uid || egress_log_repeat[flow][sent_before[i]] != repeat_send) begin
          fail($sformatf("skipped frames: tick %0d of flow %0d sends frame %0d%s, expected frame %0d%s", k, flow, seen, seen_mark,
                         want, want_mark));
        end
      end

      // completions after the tick
      foreach (order[n]) begin
        int i = order[n];
        if (lead[i][k] < 0) tll_complete(flow_of[i], k, tick_time - lead[i][k], slices[i], frames[i][k]);
      end
    end

    egress_log_on = 0;
    station_run = 1'b1;
    flows_enable(0);
    drain(10);

    // A frame that completes and is never sent is freed unsent, at a later
    // new decision or at the disable, and counts as dropped.
    ready = 0;
    repeats = 0;
    dropped = 0;
    for (int i = 0; i < FLOWS; i++) begin
      for (int k = 0; k < TICKS; k++) begin
        bit sent = 0;
        foreach (sends[i][j]) if (sends[i][j] == k) sent = 1;
        if (lead[i][k] != 0) ready++;
        if (lead[i][k] != 0 && !sent) dropped++;
        if (k > 0 && sends[i][k] == sends[i][k - 1]) repeats++;
      end
    end
    if (model.counter[CNT_FRAMES_READY] != ready || model.counter[CNT_FRAMES_SENT] != FLOWS * TICKS
        || model.counter[CNT_REPEATS] != repeats || model.counter[CNT_FRAMES_DROPPED] != dropped
        || model.counter[CNT_TICKS_LATE] != 0) begin
      fail($sformatf("skipped frames: model counts ready %0d, sent %0d, repeats %0d, dropped %0d, late %0d, the list gives %0d %0d %0d %0d 0",
                     model.counter[CNT_FRAMES_READY], model.counter[CNT_FRAMES_SENT], model.counter[CNT_REPEATS],
                     model.counter[CNT_FRAMES_DROPPED], model.counter[CNT_TICKS_LATE], ready, FLOWS * TICKS, repeats, dropped));
    end
    counters_check("tll, skipped and early frames");
  endtask

  // Holds station time at the completion, sends a frame of one or two short
  // slices and waits until the TLL has stamped it.
  task automatic tll_complete(int flow, int frame, longint completion, int slices, output frame_t fr);
    longint deadline;
    if (completion < station_now()) begin
      fail($sformatf("skipped frames setup: frame %0d of flow %0d completes before the previous event", frame, flow));
    end
    station_hold(completion, 10);
    if (slices == 1) begin
      send_frame(flow, '{96}, fr);
    end else begin
      send_frame(flow, '{64, 40}, fr);
    end
    deadline = core_cycle + 3000;
    while (!fr.stored && core_cycle < deadline) @(posedge core_clk);
    if (!fr.stored) fail($sformatf("skipped frames: frame %0d of flow %0d was not stored", frame, flow));
    repeat (80) @(posedge core_clk);
  endtask

  // Station time is held below the phase when the flow is enabled, so the
  // realignment starts from a negative offset.
  task automatic tll_phase_ahead(int flow, longint period_fx, longint phase, longint station, int ticks);
    frame_t fr;
    longint tick_time;
    int     reads;

    flow_context(flow, period_fx, phase, 0);
    station_hold(station, 40);
    flows_enable(32'd1 << flow);
    station_hold(station + 1, 40);
    send_frame(flow, '{32}, fr);
    for (int k = 1; k <= ticks; k++) begin
      tick_time = model.flows[flow].next_fx >>> 16;
      reads = ar_count[flow];
      station_hold(tick_time - 3, 60);
      if (ar_count[flow] != reads) fail($sformatf("flow %0d ticked before tick %0d at %0d ns", flow, k, tick_time));
      station_hold(tick_time + 2, 60);
      if (ar_count[flow] == reads) fail($sformatf("flow %0d missed tick %0d at %0d ns", flow, k, tick_time));
    end
    station_run = 1'b1;
    flows_enable(0);
    drain(10);
  endtask

  // Each frame completes shortly before its own tick, inside the guard band,
  // so every tick must choose the frame of the period before, which only its
  // sticky eligibility keeps eligible. A burst of three frames a period ahead
  // fills every slot, so each slot later holds both the chosen and the newest
  // frame.
  task automatic tll_every_flow(int guard);
    frame_t fr;
    longint t0;
    longint spacing;
    int     flows;
    int     chosen_before;

    start_up(14, 40'h07_0000_0000);
    flows = model.num_flows;
    spacing = 10000 / flows;
    chosen_before = model.decisions[DECIDE_NEW];
    t0 = next_multiple(station_now() + 20000, 10000);
    for (int f = 0; f < flows; f++) flow_context(f, period_of_ns(10000.0), (t0 + spacing * f) % 10000, guard);
    flows_enable(flows == 32 ? 32'hffff_ffff : (32'd1 << flows) - 1);

    // The burst keeps the cadence of the later frames, so that the loop
    // takes the next frame as a step and then tracks the jitter alone.
    for (int period = -1; period < 9; period++) begin
      for (int f = 0; f < flows; f++) begin
        longint tick_time = t0 + longint'(period) * 10000 + spacing * f;
        wait_station(tick_time - 650 - random_range(0, 250));
        status_check($sformatf("guard test, period %0d", period), 32'd1 << f);
        if (period < 0) begin
          for (int k = 0; k < 3; k++) send_frame(f, '{random_range(1, 200)}, fr);
        end else begin
          send_frame(f, '{random_range(100, 300), random_range(1, 64)}, fr);
        end
      end
    end
    wait_station(t0 + 91000);
    if (model.decisions[DECIDE_NEW] - chosen_before < 8 * flows) fail("guard test setup: too few ticks chose a frame");
    flows_enable(0);
    drain(10);
    counters_check("tll, guard band on every flow");
  endtask

  // ==========================================================================
  // Core reset
  // ==========================================================================

  task automatic test_rst_core();
    frame_t fr;
    frame_t lost;
    longint t0;
    logic [31:0] value;
    logic [31:0] every_flow;
    int     flows;
    int     pending;
    item_t  items[$];

    mem_read_latency_min = 40;
    mem_read_latency_max = 100;
    start_up(14, 40'h21_0000_0000);
    flows = model.num_flows;
    every_flow = flows == 32 ? 32'hffff_ffff : (32'd1 << flows) - 1;
    t0 = next_multiple(station_now() + 8000, 5000);
    flow_context(0, period_of_ns(5000.0), (t0 + 4000) % 5000, 2);
    flow_context(1, period_of_ns(5000.0), (t0 + 4500) % 5000, 2);
    for (int f = 2; f < flows; f++) flow_context(f, period_of_ns(5000.0), (t0 + 4100) % 5000, 2);
    flows_enable(every_flow);
    wait_station(t0 + 200);
    send_frame(0, '{400 * 32}, fr);
    send_frame(1, '{50 * 32, 20 * 32}, fr);

    // every other flow has a send queued behind flow 0 when the reset comes
    for (int f = 2; f < flows; f++) send_frame(f, '{random_range(1, 96)}, fr);

    // egress held mid-slice, then the core is reset with rx traffic running
    wait (eg_in_frame && eg_beat > 60);
    tx_hold = 1;

    // Read data is held as well, so no send can end before the reset. The
    // reset then meets flow 0 active and the others queued or active.
    mem_r_hold = 1;
    wait_station(t0 + 4700);
    pending = 0;
    for (int f = 0; f < flows; f++) begin
      reg_read(A_FLOW_STATUS + 16'(4 * f), value);
      if (model.flows[f].send != SEND_NONE) begin
        pending++;
        if (value[13:12] == 0) fail($sformatf("FLOW_STATUS[%0d] reads 0x%04x before core reset, its send is pending", f, value));
      end
      if (f == 0 && !value[13]) fail($sformatf("FLOW_STATUS[0] reads 0x%04x before core reset, its send is active", value));
    end
    if (pending < 2) fail($sformatf("only %0d sends pending when the core reset comes", pending));
    note($sformatf("%0d sends queued or active at the core reset", pending));

    lost = frame_create(1, '{3000 * 32});
    fork
      begin
        item_t one[$];
        frame_items(lost, one);
        rx_items(one);
      end
      begin
        repeat (200) @(posedge rx_clk);
        resets_apply(1, 0, 0, 0, 3.0 * RESET_NS);
      end
      begin
        repeat (200) @(posedge rx_clk);
        repeat (3) @(posedge cfg_clk);
        reg_expect(A_COUNTERS + 4 * CNT_FRAMES_SENT, 0, "counter read in core reset");
        reg_expect(A_ID, 32'h4653_5943, "ID read in core reset");
      end
    join
    lost.bad = 1;
    mem_r_hold = 0;

    // first cycle after the reset: a core register read and an rx beat
    fork
      begin
        reg_read(A_ENABLE, value);
        if (value != 0) fail($sformatf("FLOW_ENABLE reads 0x%08x after core reset", value));
      end
      begin
        rx_abort = 0;
        discard_slice();
      end
    join
    model.mark_inexact(CNT_FRAMES_DROPPED);
    model.mark_inexact(CNT_SLICES);
    reg_read(A_ERROR, value);
    if (value[1] != 1) fail($sformatf("ERROR 0x%08x lacks core_reset_access", value));
    reg_write(A_ERROR, 32'h7);

    // the block restarts from its reset state
    configure(14, 40'h21_0000_0000);
    status_check("after core reset", every_flow);
    tx_hold = 0;
    t0 = next_multiple(station_now() + 2000, 5000);
    flows_enable(every_flow);
    wait_station(t0 + 200);
    send_frame(0, '{200 * 32, 7}, fr);
    send_frame(1, '{100}, fr);
    for (int f = 2; f < flows; f++) send_frame(f, '{random_range(1, 96)}, fr);
    wait_station(t0 + 10500);
    finish_check("core reset");
  endtask

  // ==========================================================================
  // rx reset
  // ==========================================================================

  task automatic test_rst_rx();
    frame_t fr;
    frame_t cut;
    longint t0;
    longint accepted;
    item_t  items[$];

    mem_read_latency_min = 40;
    mem_read_latency_max = 100;
    mem_write_latency_min = 100;
    mem_write_latency_max = 150;
    mem_b_gap_permille = 300;
    start_up(14, 40'h44_0000_0000);
    t0 = next_multiple(station_now() + 2000, 3000);
    flow_context(1, period_of_ns(6000.0), (t0 + 5500) % 6000, 2);
    flow_context(2, period_of_ns(3000.0), (t0 + 2000) % 3000, 2);
    flows_enable(32'h0000_0006);
    wait_station(t0 + 200);
    send_frame(2, '{900 * 32}, fr);
    send_frame(1, '{40 * 32, 33}, fr);

    // reset in the middle of a slice while flow 2 is being sent
    cut = frame_create(1, '{600 * 32, 64});
    cut.bad = 1;
    wait_station(t0 + 2100);
    accepted = rx_beats_accepted;
    fork
      begin
        item_t one[$];
        frame_items(cut, one);
        rx_items(one);
      end
      begin
        wait (rx_beats_accepted >= accepted + 300);
        resets_apply(0, 1, 0, 0, RESET_NS);
        model.drop_filling(1);
      end
    join
    rx_abort = 0;

    // the tail of the cut slice is discarded, the next frame is stored
    fork
      begin
        item_t tail;
        tail = item_of(cut, 0, FAULT_DISCARD);
        tail.skip = 300;
        rx_item(tail);
        send_frame(1, '{500, 500}, fr);
      end
      begin
        wait (rx_tready);
        if (b_outstanding != 0 || aw_queue.size() != 0) begin
          fail($sformatf("rx_tready rose after the rx reset with %0d write responses outstanding", b_outstanding));
        end
      end
    join

    // a slice offered in the first cycle after the reset is lost
    repeat (20) @(posedge rx_clk);
    resets_apply(0, 1, 0, 0, RESET_NS);
    rx_abort = 0;
    begin
      item_t first;
      fr = frame_create(1, '{64, 64});
      fr.bad = 1;
      first = item_of(fr, 0, FAULT_DISCARD);
      rx_item(first);
    end
    send_frame(1, '{96}, fr);
    wait_station(t0 + 18000);
    finish_check("rx reset");
  endtask

  // ==========================================================================
  // cfg and ref resets
  // ==========================================================================

  task automatic test_rst_cfg_ref();
    frame_t fr;
    longint t0;
    logic [31:0] value;
    int     realign_spacing[2] = '{250, 0};

    mem_read_latency_min = 30;
    mem_read_latency_max = 80;
    start_up(14, 40'h66_0000_0000);
    t0 = next_multiple(station_now() + 2000, 5000);
    flow_context(3, period_of_ns(5000.0), (t0 + 4000) % 5000, 2);
    flow_context(4, period_of_ns(5000.0), (t0 + 2500) % 5000, 2);
    flows_enable(32'h0000_0018);
    wait_station(t0 + 200);
    send_frame(3, '{300 * 32}, fr);
    send_frame(4, '{100 * 32}, fr);

    // cfg reset during a core register access
    wait_station(t0 + 5000);
    send_frame(3, '{64 * 32}, fr);
    fork
      begin
        logic [31:0] ignored;
        int cycles;
        reg_access(1'b0, A_COUNTERS, '0, ignored, cycles);
        if (!reg_timed_out) fail("a request cut by the cfg reset was acknowledged");
      end
      begin
        repeat (3) @(posedge cfg_clk);
        resets_apply(0, 0, 0, 1, RESET_NS);
      end
    join

    // first cycle after the reset: a cfg register answers as usual
    reg_access_now(A_ID, value);
    if (value != 32'h4653_5943) fail($sformatf("ID reads 0x%08x in the first cycle after the cfg reset", value));
    reg_expect(A_ENABLE, 0, "FLOW_ENABLE after cfg reset");
    reg_expect(A_ERROR, 0, "ERROR after cfg reset");
    reg_expect(A_RING_SIZE, 14, "RING_SIZE kept over cfg reset");
    reg_expect(A_BASE_HI, 32'h66, "RING_BASE_HI kept over cfg reset");
    flow_context(3, period_of_ns(5000.0), (t0 + 4000) % 5000, 2);
    reg_expect(A_ERROR, 0, "context write accepted after the core acknowledged the cfg reset");
    send_frame(3, '{64}, fr);
    fr.bad = 1;
    wait_station(t0 + 16000);
    finish_check("cfg reset");

    // ref reset across a tick: the tick is not replayed
    t0 = next_multiple(station_now() + 2000, 5000);
    flows_enable(32'h0000_0018);
    wait_station(t0 + 300);
    send_frame(3, '{128}, fr);
    send_frame(4, '{128}, fr);
    wait_station(t0 + 3700);
    fork
      resets_apply(0, 0, 1, 0, 800.0);
      begin
        repeat (30) @(posedge cfg_clk);
        reg_read(A_STATUS, value);
        if (value[0]) fail("CORE_STATUS shows station time valid during the ref reset");
      end
    join
    model.ref_reset();
    reg_expect(A_STATUS, 1, "CORE_STATUS after the ref reset");
    wait_station(t0 + 12000);
    finish_check("ref reset");
    ref_reset_transfer();
    foreach (realign_spacing[i]) ref_reset_realign(realign_spacing[i]);
  endtask

  // A second ref reset meets the first station time transfer after a ref
  // reset before its hold, just after its hold, in its first synchronizer
  // stage, or after its load. Station time is A before the first reset and
  // B from inside it. A frame stamped during the second reset takes the
  // core copy, which keeps its last loaded value, and the guard band puts
  // A + guard before the tick and B + guard after it. Only the reset before
  // the hold keeps A, because the core side is cleared at the third core
  // edge after the fall. Just after the hold, the first synchronizer stage
  // takes the toggle at the first core edge after the fall, the latest at
  // which the transfer still reaches the core copy.
  //
  // In the last point B has been loaded and station time is back at A when
  // the reset falls between the second and third core edges ahead of the
  // ref edge that holds the next value. The reset toggles the request at
  // that edge and A is held, but the toggle reaches the first synchronizer
  // stage only at the third core edge after the fall, so the core copy
  // keeps B.
  task automatic ref_reset_transfer();
    string   points[5] = '{"before the hold", "just after the hold", "in the first synchronizer stage", "after the load",
                           "before the next hold"};
    frame_t  fr;
    longint  held_a;
    longint  held_b;
    longint  tick_time;
    longint  period = 64'd1_000_000;
    longint  expected;
    int      flow = 7;
    int      guard = 40;
    int      reads;
    realtime hold_at;
    realtime next_hold;
    realtime fall_edge;

    for (int point = 0; point < 5; point++) begin
      held_a = next_multiple(station_now() + 1000, 1000);
      held_b = held_a + 10000;
      tick_time = held_b + 3000;
      station_hold(held_a, 20);
      flow_context(flow, period_of_ns(real'(period)), tick_time % period, guard);
      flows_enable(32'd1 << flow);

      // first reset, station time moves to B inside it
      ref_rst_n = 1'b0;
      station_ps = held_b * 1000;
      #(RESET_NS);
      @(negedge ref_clk);
      ref_rst_n = 1'b1;
      model.ref_reset();

      // The ref side is released at the second ref edge and holds B at the
      // third, and the core copy loads it at the third core edge after that.
      repeat (2) @(posedge ref_clk);
      case (point)
        0: begin
          @(negedge ref_clk);
          #(REF_PERIOD / 2.0 - 1.0);
        end
        1: begin
          @(posedge ref_clk);
          hold_at = $realtime;
          #0.001;
          if (core_edge_at > hold_at) fail("rst_cfg_ref setup: a core edge came between the hold and the ref reset");
        end
        2: begin
          @(posedge ref_clk);
          @(posedge core_clk);
          #(core_period / 2.0);
        end
        3: begin
          @(posedge ref_clk);
          repeat (3) @(posedge core_clk);
          #(core_period / 2.0);
        end
        default: begin
          @(posedge ref_clk);
          @(negedge ref_clk);
          station_ps = held_a * 1000;
          repeat (2) @(posedge ref_clk);
          next_hold = $realtime + REF_PERIOD;
          #(REF_PERIOD - 3.0 * core_period + 0.01);
          @(posedge core_clk);
          fall_edge = $realtime;
          #0.001;
          if (fall_edge >= next_hold - 2.0 * core_period) fail("rst_cfg_ref setup: the reset came less than two core edges before the next hold");
        end
      endcase
      ref_rst_n = 1'b0;
      station_ps = held_b * 1000;
      expected = point == 0 ? held_a : held_b;

      // The bench saw B at the port, but a transfer cut by the reset never
      // reaches the core copy, so the model stamps with the value expected.
      station_seen = expected;
      send_frame(flow, '{32}, fr);
      #(1000.0);
      if (!fr.stored) fail($sformatf("rst_cfg_ref, ref reset %s: the frame did not become READY during the reset", points[point]));
      @(negedge ref_clk);
      ref_rst_n = 1'b1;
      model.ref_reset();
      station_run = 1'b1;

      // A + guard is before the tick and B + guard after it
      reads = ar_count[flow];
      wait_station(tick_time + 1500);
      if (expected == held_a && ar_count[flow] == reads) begin
        fail($sformatf("rst_cfg_ref, ref reset %s: the frame stamped with the core copy %0d was not sent at its tick %0d", points[point], held_a, tick_time));
      end else if (expected == held_b && ar_count[flow] != reads) begin
        fail($sformatf("rst_cfg_ref, ref reset %s: the frame stamped with the core copy %0d was sent at the tick %0d inside its guard band", points[point], held_b, tick_time));
      end else begin
        note($sformatf("rst_cfg_ref, ref reset %s: frame stamped with %s", points[point], expected == held_a ? "A" : "B"));
      end
      flows_enable(0);
      drain(10);
    end
    finish_check("ref reset across a transfer");
  endtask

  // ==========================================================================
  // Realignment of every flow after a ref reset
  // ==========================================================================

  // The first tick after a realignment is decided at most 128 J + 160 core
  // cycles after the realigning visit, where J flows are taken by the
  // divider first, or at its usual time when that is later.
  function automatic int realign_tick_cycles(int flows_first);
    return 128 * flows_first + 160;
  endfunction

  // The first transfer after a ref reset reaches the core copy within three
  // ref periods and three core cycles of the release, and the realigning
  // visit follows within one visit interval. Station time at the port is
  // read to one ref period.
  localparam real REALIGN_TRANSFER_NS  = 4.0 * REF_PERIOD;
  localparam int  REALIGN_VISIT_CYCLES = 3 + 32 + 1;

  // A tick is decided up to one visit interval and the station time lag
  // after its time, and reaches its first read within 7 cycles.
  localparam int  VISIT_CYCLES     = 32;
  localparam int  TICK_READ_CYCLES = 7;
  localparam real STATION_LAG_NS   = 40.0;

  bit     realign_watch = 0;
  longint realign_read_at[MAX_FLOWS];

  always @(posedge core_clk) realign_step();

  // first read of each flow's ring, in station time
  function automatic void realign_step();
    int flow;
    if (!realign_watch || !core_rst_n || !mem_arvalid) return;
    flow = flow_of_address(mem_araddr);
    if (flow >= 0 && flow < MAX_FLOWS && realign_read_at[flow] < 0) realign_read_at[flow] = station_now();
  endfunction

  // Every flow holds a SENT frame, and a 110 ns ref reset ends 150 ns
  // before flow 0's next tick, with flow f's tick the given spacing times f
  // after that. Each tick must send a repeat. Station time moves on to the
  // next period inside the reset, which the core cannot see, so that the
  // run does not wait a whole period for the second tick. Which flow the
  // divider takes first depends on the visit position when station time
  // becomes valid, so only a shared tick makes the last flow taken, with
  // J = NUM_FLOWS - 1, tick late in every run.
  task automatic ref_reset_realign(int spacing);
    string       name = $sformatf("ref reset realignment, ticks %0d ns apart", spacing);
    longint      period = 40000;
    int          flows = model.num_flows;
    logic [31:0] mask = flows == 32 ? 32'hffff_ffff : (32'd1 << flows) - 1;
    longint      first_tick;
    longint      release_time;
    longint      tick_time;
    longint      saved_window = egress_window;
    real         realign_limit;
    real         deadline;
    real         margin_min = 1.0e9;
    longint      late_max = 0;
    int          on_time = 0;
    int          sent_before[MAX_FLOWS];
    int          sent;
    frame_t      fr;
    item_t       items[$];

    // every flow enabled at once, well before its first tick
    first_tick = next_multiple(station_now() + 9000, 1000);
    for (int f = 0; f < flows; f++) flow_context(f, period_of_ns(real'(period)), (first_tick + 150 + spacing * f) % period, 0);
    if (station_now() > first_tick - 4500) fail($sformatf("%s: contexts written only %0d ns before the first tick", name, first_tick - station_now()));
    wait_station(first_tick - 4500);
    flows_enable(mask);

    // one frame a flow, sent at its first tick and then held as SENT
    wait_station(first_tick - 1500);
    for (int f = 0; f < flows; f++) begin
      sent_before[f] = flow_frames[f];
      fr = frame_create(f, '{random_range(1, 32)});
      frame_items(fr, items);
    end
    rx_items(items);
    wait_station(first_tick + spacing * flows + 500);
    for (int f = 0; f < flows; f++) begin
      if (flow_frames[f] != sent_before[f] + 1) fail($sformatf("%s: flow %0d sent %0d frames at its first tick, expected 1", name, f, flow_frames[f] - sent_before[f]));
      sent_before[f] = flow_frames[f];
      realign_read_at[f] = -1;
    end

    // the reset, with station time moved to 110 ns before the release
    release_time = first_tick + period;
    realign_limit = REALIGN_TRANSFER_NS
                  + real'(REALIGN_VISIT_CYCLES + realign_tick_cycles(flows - 1) + TICK_READ_CYCLES) * core_period;
    egress_window = longint'(realign_limit);
    realign_watch = 1;
    ref_rst_n = 1'b0;
    model.ref_reset();
    station_ps = (release_time - 110) * 1000;
    #(110.0);
    ref_rst_n = 1'b1;

    // one repeat a flow, each read no earlier than its tick and no later than its limit
    wait_station(release_time + 150 + spacing * (flows - 1) + longint'(realign_limit) + 1000);
    realign_watch = 0;
    for (int f = 0; f < flows; f++) begin
      tick_time = release_time + 150 + spacing * f;
      deadline = real'(tick_time) + real'(VISIT_CYCLES + TICK_READ_CYCLES) * core_period + STATION_LAG_NS;
      if (deadline < real'(release_time) + realign_limit) deadline = real'(release_time) + realign_limit;
      sent = flow_frames[f] - sent_before[f];
      if (sent != 1) begin
        fail($sformatf("%s: flow %0d sent %0d frames for its tick %0d ns after the release, expected one repeat",
                       name, f, sent, tick_time - release_time));
      end else if (realign_read_at[f] < tick_time) begin
        fail($sformatf("%s: flow %0d read its frame %0d ns before its tick", name, f, tick_time - realign_read_at[f]));
      end else if (real'(realign_read_at[f]) > deadline) begin
        fail($sformatf("%s: flow %0d read its frame %0d ns after its tick, %0.0f ns after the release, limit %0.0f ns",
                       name, f, realign_read_at[f] - tick_time, real'(realign_read_at[f] - release_time), deadline - real'(release_time)));
      end else begin
        on_time++;
      end
      if (realign_read_at[f] >= 0 && realign_read_at[f] - tick_time > late_max) late_max = realign_read_at[f] - tick_time;
      if (realign_read_at[f] >= 0 && deadline - real'(realign_read_at[f]) < margin_min) margin_min = deadline - real'(realign_read_at[f]);
    end
    note($sformatf("%s: %0d of %0d flows sent a repeat in time, latest first read %0d ns after its tick, least margin %0.0f ns",
                   name, on_time, flows, late_max, margin_min));
    egress_window = saved_window;
    finish_check(name);
  endtask

  task automatic reg_access_now(input logic [15:0] address, output logic [31:0] data);
    int cycles = 0;
    reg_lock = 1;
    reg_req <= 1'b1;
    reg_we <= 1'b0;
    reg_addr <= address;
    data = '0;
    forever begin
      @(posedge cfg_clk);
      cycles++;
      if (reg_ack) begin
        data = reg_rdata;
        break;
      end
      if (cycles > REG_TIMEOUT) begin
        fail($sformatf("register read 0x%04x in the first cycle after a reset not acknowledged", address));
        break;
      end
    end
    @(negedge cfg_clk);
    reg_req <= 1'b0;
    reg_lock = 0;
  endtask

  // ==========================================================================
  // Minimum-length resets
  // ==========================================================================

  task automatic traffic(int flows, int duration_ns);
    longint finish = station_now() + duration_ns;
    while (station_now() < finish && !rx_abort) begin
      frame_t fr;
      int sizes[$];
      random_slices(random_range(1, 60), random_range(1, 3), sizes);
      fr = frame_create(random_range(0, flows - 1), sizes);
      begin
        item_t items[$];
        frame_items(fr, items, random_range(0, 3));
        rx_items(items);
      end
    end
  endtask

  task automatic recover_check(int flow, string what);
    frame_t fr;
    longint deadline;
    rx_abort = 0;
    discard_slice();
    send_frame(flow, '{random_range(1, 2000)}, fr);
    deadline = station_now() + 8000;
    while (fr.sends == 0 && station_now() < deadline) @(posedge core_clk);
    if (fr.sends == 0) fail($sformatf("%s: no frame of flow %0d was sent after the reset", what, flow));
  endtask

  task automatic test_rst_min();
    logic [31:0] value;
    string kinds[5] = '{"core", "rx", "ref", "cfg", "all"};

    mem_read_latency_min = 20;
    mem_read_latency_max = 60;
    tx_ready_permille = 900;
    start_up(14, 40'h13_0000_0000);
    relax();

    for (int round = 0; round < 30; round++) begin
      int kind = round % 5;
      int offset = round / 5;
      bit core = kind == 0 || kind == 4;
      bit reference = kind == 2 || kind == 4;

      note($sformatf("%s reset, round %0d", kinds[kind], round));

      // running state, then a reset on a transfer between clocks
      for (int f = 0; f < 4; f++) flow_context(f, period_of_ns(2000.0), (500 * f + 137 * round) % 2000, 1);
      flows_enable(32'h0000_000f);
      fork
        traffic(4, 100000);
        begin
          repeat (random_range(100, 1500)) @(posedge core_clk);
          case (kind)
            0: begin
              fork
                begin
                  logic [31:0] ignored;
                  reg_read(A_FLOW_STATUS, ignored);
                end
                begin
                  @(posedge reg_req);
                  repeat (offset) @(posedge cfg_clk);
                  repeat (random_range(0, 10)) @(posedge core_clk);
                  resets_apply(1, 0, 0, 0, RESET_NS);
                end
              join
            end
            1: begin
              @(posedge rx_clk iff (rx_tvalid && rx_tready));
              repeat (offset) @(posedge rx_clk);
              resets_apply(0, 1, 0, 0, RESET_NS);
            end
            2: begin
              @(st_time);
              repeat (offset) @(posedge ref_clk);
              resets_apply(0, 0, 1, 0, RESET_NS);
            end
            3: begin
              fork
                begin
                  logic [31:0] ignored;
                  int cycles;
                  reg_access(1'b0, A_COUNTERS, '0, ignored, cycles);
                end
                begin
                  @(posedge reg_req);
                  repeat (offset) @(posedge cfg_clk);
                  resets_apply(0, 0, 0, 1, RESET_NS);
                end
              join
            end
            default: resets_apply(1, 1, 1, 1, RESET_NS);
          endcase
          rx_abort = 1;
        end
      join
      if (reference) model.ref_reset();

      // an access in the first cycle after the reset, then recovery
      reg_access_now(A_ID, value);
      if (value != 32'h4653_5943) fail($sformatf("%s reset: ID reads 0x%08x right after the reset", kinds[kind], value));
      if (core) configure(14, 40'h13_0000_0000);
      for (int f = 0; f < 4; f++) flow_context(f, period_of_ns(2000.0), (500 * f) % 2000, 1);
      flows_enable(32'h0000_000f);
      reg_write(A_ERROR, 32'h7);
      recover_check(round % 4, $sformatf("%s reset round %0d", kinds[kind], round));
      flows_enable(0);
    end
    drain(20);
  endtask

  // ==========================================================================
  // Test modes
  // ==========================================================================

  // In shift every register runs on scan_clk, so an output may change only
  // at a rising scan_clk edge. This holds for the chains of the netlist and
  // for the functional registers of the RTL alike.
  bit      shift_check = 1'b0;
  realtime scan_rise_at = -1.0;
  int      shift_changes = 0;

  wire [1:0] port_controls = {rx_tready, reg_ack};
  wire [255:0] port_data = tx_tdata ^ mem_wdata ^ {mem_araddr, mem_awaddr, reg_rdata, mem_wstrb, tx_tkeep, 16'd0,
                                                   mem_arlen, mem_awlen, tx_tdest, tx_tuser, tx_tlast, tx_tvalid,
                                                   mem_awvalid, mem_wvalid, mem_wlast, mem_bready, mem_arvalid, mem_rready};

  always @(posedge scan_clk) scan_rise_at = $realtime;

  always @(port_controls or port_data) begin
    if (shift_check) begin
      shift_changes++;
      if (scan_clk !== 1'b1 || $realtime - scan_rise_at > 0.001) fail("an output changed in shift away from a rising scan_clk edge");
    end
  end

  // One capture window with scan_clk low at every change of scan_en. The
  // OCCs pass two PLL pulses, and one scan_clk pulse serves ref and cfg.
  task automatic capture_window(output bit ack, output logic [31:0] data);
    #8.0;
    scan_en = 1'b0;
    #12.0;
    ack = reg_ack;
    data = reg_rdata;
    scan_clk = 1'b1;
    #5.0;
    scan_clk = 1'b0;
    #8.0;
    scan_en = 1'b1;
  endtask

  // Register access stepped by capture windows: reg_ack is sampled at each
  // scan_clk edge, and the request falls after the edge that completes it.
  task automatic reg_access_capture(input bit write, input logic [15:0] address, input logic [31:0] data,
                                    output logic [31:0] read_data);
    bit ack;
    int windows = 0;
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    do begin
      capture_window(ack, read_data);
      windows++;
    end while (!ack && windows < 64);
    reg_req = 1'b0;
    if (!ack) fail($sformatf("register access 0x%04x in capture not acknowledged", address));
    capture_window(ack, data);
    if (ack) fail($sformatf("reg_ack of 0x%04x in capture lasted more than one cycle", address));
  endtask

  task automatic test_scan();
    frame_t fr;
    longint t0;
    logic [31:0] value;

    mem_read_latency_min = 20;
    mem_read_latency_max = 60;
    start_up(14, 40'h2a_0000_0000);
    t0 = next_multiple(station_now() + 2000, 4000);
    flow_context(5, period_of_ns(4000.0), t0 % 4000, 2);
    flows_enable(32'h0000_0020);
    wait_station(t0 - 1500);
    send_frame(5, '{300, 40}, fr);
    wait_station(t0 + 1000);
    finish_check("before test mode");

    // test entry with every clock into a mux low
    test_active = 1'b1;
    @(negedge scan_clk);
    scan_clock_free = 1'b0;
    ref_clock_on = 1'b0;
    cfg_clock_on = 1'b0;
    #(CFG_PERIOD);
    test_mode = 1'b1;
    #(8.0 * RX_PERIOD);
    scan_en = 1'b1;

    // functional logic stepped by captures
    reg_access_capture(1'b0, A_ID, 0, value);
    if (value != 32'h4653_5943) fail($sformatf("ID reads 0x%08x in capture", value));
    reg_access_capture(1'b0, A_STATUS, 0, value);
    if (value != 32'h1) fail($sformatf("CORE_STATUS reads 0x%08x in capture, station time must stay valid", value));
    reg_access_capture(1'b1, A_BASE_LO, 32'h0000_5a40, value);
    if (value != 0) fail("a register write in capture returned read data");
    reg_access_capture(1'b0, A_BASE_LO, 0, value);
    if (value != 32'h0000_5a40) fail($sformatf("RING_BASE_LO reads 0x%08x in capture", value));

    // shift with the resets applied from their ports
    shift_check = 1'b1;
    for (int pulse = 0; pulse < 24; pulse++) begin
      #2.0;
      scan_in = 16'(random32());
      if (pulse == 4) begin
        rx_rst_n = 1'b0;
        core_rst_n = 1'b0;
      end
      if (pulse == 8) begin
        ref_rst_n = 1'b0;
        cfg_rst_n = 1'b0;
      end
      #3.0;
      scan_clk = 1'b1;
      #5.0;
      scan_clk = 1'b0;
    end
    shift_check = 1'b0;
    if (shift_changes == 0) fail("no output changed in shift");

    // test exit with the resets held, then a functional start
    #2.0;
    test_mode = 1'b0;
    #(8.0 * RX_PERIOD);
    scan_en = 1'b0;
    ref_clock_on = 1'b1;
    cfg_clock_on = 1'b1;
    scan_clock_free = 1'b1;
    core_reset_at = $realtime;
    rx_reset_at = $realtime;
    cfg_reset_at = $realtime;
    core_reset_seen();
    rx_reset_seen();
    cfg_reset_seen();
    model.ref_reset();
    test_active = 1'b0;
    #(2.0 * RESET_NS);
    core_rst_n = 1'b1;
    rx_rst_n = 1'b1;
    ref_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    rx_abort = 0;
    repeat (20) @(posedge cfg_clk);
    reg_expect(A_ID, 32'h4653_5943, "ID after test mode");
    reg_expect(A_ENABLE, 0, "FLOW_ENABLE after test mode");
    configure(14, 40'h2a_0000_0000);
    discard_slice();
    t0 = next_multiple(station_now() + 2000, 4000);
    flow_context(5, period_of_ns(4000.0), t0 % 4000, 2);
    flows_enable(32'h0000_0020);
    wait_station(t0 - 1500);
    send_frame(5, '{500, 33}, fr);
    wait_station(t0 + 1000);
    if (fr.sends == 0) fail("no frame was sent after test mode");
    finish_check("after test mode");
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    if (test_name == "ring_min") watchdog_us = 700.0;
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    random_state = 32'(seed) * 32'h9e37_79b9 + 32'h1234_5678;
    model = new();
    for (int f = 0; f < MAX_FLOWS; f++) last_uid[f] = 0;
    uid_floor = 0;
    note($sformatf("test %s, seed %0d, core period %0.6f ns", test_name, seed, core_period));

    case (test_name)
      "workload":    test_workload();
      "basic":       test_basic();
      "ring":        test_ring();
      "ring_high":   test_ring_high();
      "ring_min":    test_ring_min();
      "drops":       test_drops();
      "errors":      test_errors();
      "collide":     test_collide();
      "tll":         test_tll();
      "rst_core":    test_rst_core();
      "rst_rx":      test_rst_rx();
      "rst_cfg_ref": test_rst_cfg_ref();
      "rst_min":     test_rst_min();
      "scan":        test_scan();
      "tiny":        test_tiny();
      default:    fail($sformatf("unknown test %s", test_name));
    endcase

    // figures and summary
    if (test_name == "workload") begin
      $display("FIGURE rx_beat_permille %0d", rx_permille_min);
      $display("FIGURE tx_beat_permille %0d", busy_periods > 0 ? tx_permille_min : 0);
      $display("FIGURE tick_read_cycles %0d", tick_trials > 0 ? tick_count_min - TRANSFER_EDGES : 999);
      note($sformatf("tick trials %0d, counts from the held copy %0d to %0d core edges, smallest from the port %0d",
                     tick_trials, tick_count_min, tick_count_max, port_count_min));
      if (busy_periods == 0) fail("no egress busy period was measured");
      if (tick_trials == 0) fail("no uncontended tick was measured");
    end
    note($sformatf("egress frames %0d (repeats %0d), beats %0d, write bursts %0d, read bursts %0d",
                   egress_frames, egress_repeats, egress_beats, writes_total, reads_total));
    note($sformatf("register acknowledge within %0d cfg cycles (cfg) and %0d (core)", reg_cycles_max_cfg, reg_cycles_max_core));
    failures += model.errors;
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d failures)", failures);
    end
    $finish;
  end

  // watchdog
  initial begin
    #1;
    #(watchdog_us * 1000.0);
    $display("BENCH FAIL (watchdog at %0.1f us)", watchdog_us);
    $finish;
  end

endmodule
