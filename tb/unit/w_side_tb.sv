// ============================================================================
// w_side_tb.sv
// Write-side unit bench: allocator, room rules, rx reset
// ============================================================================

`timescale 1ps/1ps

module w_side_tb;

  import fsync_pkg::*;

  localparam int NUM_FLOWS = 32;
  localparam int CORE_PS   = 941;
  localparam int RX_PS     = 1280;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic clk = 1'b0;
  logic rx_clk = 1'b0;
  logic rst = 1'b1;
  logic rx_rst = 1'b1;
  logic rx_core_rst = 1'b1;

  always #(CORE_PS / 2) clk = !clk;
  always #(RX_PS / 2) rx_clk = !rx_clk;

  string test_name;
  int    errors = 0;
  longint cycle = 0;

  always_ff @(posedge clk) cycle <= cycle + 1;

  function automatic void fail(input string text);
    errors++;
    $display("ERROR %0d: %s", cycle, text);
  endfunction

  // ==========================================================================
  // Design
  // ==========================================================================

  logic         scan_en = 1'b0;
  logic [255:0] rx_tdata = '0;
  logic [31:0]  rx_tkeep = '0;
  logic         rx_tlast = 1'b0;
  logic         rx_tvalid = 1'b0;
  logic [4:0]   rx_tdest = '0;
  logic [1:0]   rx_tuser = '0;
  logic         rx_tready;

  logic         xb_wr_valid;
  logic         xb_wr_ready;
  logic [255:0] xb_wr_data;
  logic [15:0]  xb_wr_side;
  logic         xb_hold;
  logic         xb_flush_done;
  logic [7:0]   xb_wr_ptr;
  logic [6:0]   xb_scan_base;
  logic         xb_scan_advance;
  logic [15:0]  xb_scan_side;
  logic         xb_scan_next_abort;
  logic         xb_rd_en;
  logic [6:0]   xb_rd_addr;
  logic [255:0] xb_rd_data;
  logic [7:0]   xb_free_ptr;

  logic [39:6]  cr_ring_base = '0;
  logic [4:0]   cr_ring_log2 = 5'd13;
  logic [31:0]  cr_flow_enable = '0;

  logic [NUM_FLOWS-1:0] wv_rows;
  logic [21:0]  wv_wp;
  logic         wv_open;
  logic [1:0]   wv_open_slot;
  logic [20:0]  wv_open_start;
  logic [6:0]   wv_open_slices;
  logic [3:0]   wv_free;
  logic         wv_live_other;
  logic [20:0]  wv_rp_other;
  logic [1:0]   wv_oldest_slot;
  logic [20:0]  wv_read_ptr;
  logic         wv_discard;
  logic         wq_valid;
  logic [4:0]   wq_flow;
  logic [NUM_FLOWS-1:0] wq_rows;
  logic [1:0]   wq_slot;
  logic         wq_drop;
  logic         wq_drop_uncounted;
  logic         wq_drop_new;
  logic         wq_alloc;
  logic [20:0]  wq_alloc_start;
  logic         wq_slice;
  logic [6:0]   wq_slices;
  logic         wq_disable;
  logic         disable_done;
  logic [21:0]  wq_wp;
  logic         wq_close;
  logic         wq_discard;
  logic         wq_room;
  logic [1:0]   wq_room_slot;
  logic         wq_room_need_slot;
  logic         room_resp_valid;
  logic         room_resp_refused;
  logic         wq_end_valid;
  logic [4:0]   wq_end_flow;
  logic [1:0]   wq_end_slot;
  logic [15:0]  wq_end_seq;
  logic         wq_end_full;
  logic [15:0]  wb_done_seq;
  logic         iw_valid;
  logic [1:0]   iw_bank;
  logic [10:0]  iw_row;
  logic [38:0]  iw_data;
  logic         iw_frame_end;
  logic [3:0]   iw_space;
  logic         iw_frame_written;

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

  logic         ev_slice;
  logic         ev_protocol_error;
  logic         ev_mem_werr;
  logic         ev_frame_ready;
  logic [2:0]   ev_frames_dropped;

  logic         tk_view_valid = 1'b0;
  logic [4:0]   tk_view_flow = '0;
  logic [11:0]  tk_view_state;
  logic [7:0]   tk_view_rank;
  logic [1:0]   tk_view_send;
  logic         tk_view_last_valid;
  logic [1:0]   tk_view_last_slot;
  logic         tk_req_valid = 1'b0;
  logic [4:0]   tk_req_flow = '0;
  logic [1:0]   tk_req_kind = '0;
  logic [1:0]   tk_req_slot = '0;
  logic [3:0]   tk_req_drop = '0;
  logic [4:0]   rd_view_flow = '0;
  logic [1:0]   rd_view_slot;
  logic         rd_view_repeat;
  logic [6:0]   rd_view_slices;
  logic         rd_start_valid = 1'b0;
  logic [4:0]   rd_start_flow = '0;
  logic         rd_done_valid = 1'b0;
  logic [4:0]   rd_done_flow = '0;
  logic         cmp_valid;
  logic [4:0]   cmp_flow;
  logic [1:0]   cmp_slot;
  logic         cmp_ready = 1'b1;
  logic         slot_alloc_valid;
  logic [4:0]   slot_alloc_flow;
  logic [1:0]   slot_alloc_slot;
  logic [4:0]   st_flow = '0;
  logic [13:0]  st_status;

  logic         idx_tk_data_valid;
  logic [38:0]  idx_tk_data;
  logic         idx_wk_ready;
  logic         idx_wk_data_valid;
  logic [38:0]  idx_wk_data;

  fsync_ingress #(.NUM_FLOWS(NUM_FLOWS)) u_ingress (
    .clk         (rx_clk),
    .rst         (rx_rst),
    .core_rst    (rx_core_rst),
    .rx_tdata    (rx_tdata),
    .rx_tkeep    (rx_tkeep),
    .rx_tlast    (rx_tlast),
    .rx_tvalid   (rx_tvalid),
    .rx_tdest    (rx_tdest),
    .rx_tuser    (rx_tuser),
    .rx_tready   (rx_tready),
    .xb_wr_valid (xb_wr_valid),
    .xb_wr_ready (xb_wr_ready),
    .xb_wr_data  (xb_wr_data),
    .xb_wr_side  (xb_wr_side)
  );

  fsync_xbuf u_xbuf (.*);

  fsync_writer #(.NUM_FLOWS(NUM_FLOWS)) u_writer (.*);

  fsync_slots #(.NUM_FLOWS(NUM_FLOWS)) u_slots (.*);

  fsync_index u_index (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (1'b0),
    .idx_tk_claim      (1'b0),
    .idx_tk_valid      (1'b0),
    .idx_tk_row        (11'd0),
    .idx_tk_base       (13'd0),
    .idx_tk_data_valid (idx_tk_data_valid),
    .idx_tk_data       (idx_tk_data),
    .idx_tk_low        (),
    .idx_wk_valid      (1'b0),
    .idx_wk_bank       (2'd0),
    .idx_wk_row        (11'd0),
    .idx_wk_ready      (idx_wk_ready),
    .idx_wk_data_valid (idx_wk_data_valid),
    .idx_wk_data       (idx_wk_data),
    .iw_valid          (iw_valid),
    .iw_bank           (iw_bank),
    .iw_row            (iw_row),
    .iw_data           (iw_data),
    .iw_frame_end      (iw_frame_end),
    .iw_space          (iw_space),
    .iw_frame_written  (iw_frame_written)
  );

  // ==========================================================================
  // Slice contents
  // ==========================================================================

  function automatic logic [7:0] data_byte(input int flow, input int frame, input int slice, input int i);
    if (i == 0) return 8'(flow);
    if (i == 1) return 8'(frame);
    if (i == 2) return 8'(frame >> 8);
    if (i == 3) return 8'(slice);
    return 8'((flow * 7 + frame * 13 + slice * 31 + i * 3) ^ (i >> 8));
  endfunction

  // expected frames, key flow * 65536 + frame
  int frame_slices [int];
  int slice_bytes  [int][int];
  bit frame_bad    [int];
  bit frame_seen   [int];

  // ==========================================================================
  // Memory model
  // ==========================================================================

  logic [7:0] mem [longint];
  int  aw_ready_pct = 100;
  int  w_ready_pct = 100;
  int  b_latency = 20;
  int  bursts_open [$];
  longint b_due [$];
  longint aw_count = 0;
  longint w_beats = 0;
  longint b_count = 0;
  longint write_bytes = 0;
  longint cur_addr;
  int  cur_left = 0;
  bit  cur_active = 0;
  longint aw_addr_q [$];
  logic [255:0] wq_data [$];
  logic [31:0]  wq_strb [$];
  logic         wq_last [$];
  int  aw_len_q [$];

  function automatic longint ring_units();
    return longint'(1) << cr_ring_log2;
  endfunction

  always_ff @(posedge clk) begin
    // address channel
    if (mem_awvalid && mem_awready) begin
      longint a;
      a = longint'(mem_awaddr);
      aw_count++;
      if (mem_awlen > 8'd15) fail($sformatf("awlen %0d", mem_awlen));
      if (a[4:0] != 0) fail("awaddr not 32-byte aligned");
      if ((a >> 12) != ((a + 32 * (mem_awlen + 1) - 1) >> 12)) fail($sformatf("burst crosses 4 KB at %h", a));
      if (a < {cr_ring_base, 6'd0} || a + 32 * (mem_awlen + 1) > {cr_ring_base, 6'd0} + NUM_FLOWS * ring_units() * 64)
        fail("burst outside the window");
      aw_addr_q.push_back(a);
      aw_len_q.push_back(int'(mem_awlen));
    end

    // data channel, in address order, data may come before its address
    if (mem_wvalid && mem_wready) begin
      w_beats++;
      wq_data.push_back(mem_wdata);
      wq_strb.push_back(mem_wstrb);
      wq_last.push_back(mem_wlast);
    end
    while (wq_data.size() != 0 && (cur_active || aw_addr_q.size() != 0)) begin
      logic [255:0] d;
      logic [31:0]  st;
      logic         l;
      d  = wq_data.pop_front();
      st = wq_strb.pop_front();
      l  = wq_last.pop_front();
      if (!cur_active) begin
        cur_addr   = aw_addr_q.pop_front();
        cur_left   = aw_len_q.pop_front() + 1;
        cur_active = 1;
      end
      for (int i = 0; i < 32; i++) begin
        if (st[i]) begin
          mem[cur_addr + i] = d[8*i +: 8];
          write_bytes++;
        end
      end
      cur_addr += 32;
      cur_left--;
      if (l != (cur_left == 0)) fail("wlast does not match awlen");
      if (cur_left == 0) begin
        cur_active = 0;
        b_due.push_back(cycle + b_latency);
      end
    end

    // responses
    if (mem_bvalid && mem_bready) begin
      b_count++;
    end
    if (!mem_bvalid || mem_bready) begin
      if (b_due.size() != 0 && b_due[0] <= cycle) begin
        void'(b_due.pop_front());
        mem_bvalid <= 1'b1;
      end else begin
        mem_bvalid <= 1'b0;
      end
    end

    mem_awready <= ($urandom_range(99) < aw_ready_pct);
    mem_wready  <= ($urandom_range(99) < w_ready_pct);
  end

  // ==========================================================================
  // Frame checks
  // ==========================================================================

  logic [38:0] snap_entry [NUM_FLOWS][4][64];
  int          snap_count [NUM_FLOWS][4];
  int          snap_key   [NUM_FLOWS][4];
  bit          snap_live  [NUM_FLOWS][4];
  int          frames_ready = 0;
  int          frames_dropped = 0;
  int          slices_counted = 0;
  int          proto_errors = 0;

  function automatic logic [38:0] index_entry(input int flow, input int slot, input int slice);
    logic [10:0] row;
    row = {5'(flow), 2'(slot), 4'(slice / 4)};
    case (slice % 4)
      0: return u_index.g_bank[0].u_sram.u_macro.mem[row];
      1: return u_index.g_bank[1].u_sram.u_macro.mem[row];
      2: return u_index.g_bank[2].u_sram.u_macro.mem[row];
      default: return u_index.g_bank[3].u_sram.u_macro.mem[row];
    endcase
  endfunction

  function automatic int check_frame(input int flow, input int slot, input string when);
    longint base;
    int     key;
    int     bad;
    base = longint'({cr_ring_base, 6'd0}) + longint'(flow) * ring_units() * 64;
    bad  = 0;
    key  = -1;
    for (int k = 0; k < snap_count[flow][slot]; k++) begin
      longint addr;
      int     len;
      addr = base + longint'(snap_entry[flow][slot][k][38:18]) * 64;
      len  = int'(snap_entry[flow][slot][k][17:0]);
      if (k == 0) begin
        key = flow * 65536 + int'(mem[addr + 1]) + 256 * int'(mem[addr + 2]);
        if (!frame_slices.exists(key)) begin
          fail($sformatf("%s: flow %0d slot %0d holds no known frame", when, flow, slot));
          return -1;
        end
        if (frame_slices[key] != snap_count[flow][slot]) begin
          fail($sformatf("%s: flow %0d frame %0d has %0d slices, expected %0d", when, flow, key % 65536,
                         snap_count[flow][slot], frame_slices[key]));
          return -1;
        end
      end
      if (len != slice_bytes[key][k]) begin
        fail($sformatf("%s: flow %0d frame %0d slice %0d length %0d, expected %0d", when, flow, key % 65536,
                       k, len, slice_bytes[key][k]));
        bad++;
      end
      for (int i = 0; i < len && bad < 4; i++) begin
        if (mem[addr + i] !== data_byte(flow, key % 65536, k, i)) begin
          fail($sformatf("%s: flow %0d frame %0d slice %0d byte %0d differs", when, flow, key % 65536, k, i));
          bad++;
        end
      end
    end
    return key;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst) begin
      frames_dropped <= frames_dropped + int'(ev_frames_dropped);
      slices_counted <= slices_counted + int'(ev_slice);
      proto_errors   <= proto_errors + int'(ev_protocol_error);
    end
    if (!rst && cmp_valid && cmp_ready) begin
      int f;
      int s;
      int key;
      f = int'(cmp_flow);
      s = int'(cmp_slot);
      if (u_slots.row_state[f][3*(s) +: 3] != SLOT_FILLING) fail("completion of a slot that is not FILLING");
      snap_count[f][s] = int'(u_slots.row_slices[f][7*(s) +: 7]);
      for (int k = 0; k < snap_count[f][s]; k++) begin
        snap_entry[f][s][k] = index_entry(f, s, k);
      end
      key = check_frame(f, s, "ready");
      if (key >= 0) begin
        if (frame_bad.exists(key)) fail($sformatf("dropped frame %0d of flow %0d became READY", key % 65536, f));
        if (frame_seen.exists(key)) fail("frame READY twice");
        frame_seen[key] = 1;
      end
      snap_key[f][s]  = key;
      snap_live[f][s] = 1;
      frames_ready++;
    end
  end

  // a held frame must be intact when its slot is freed
  always_ff @(posedge clk) begin
    for (int f = 0; f < NUM_FLOWS; f++) begin
      for (int s = 0; s < 4; s++) begin
        if (snap_live[f][s] && u_slots.row_state[f][3*(s) +: 3] == SLOT_FREE) begin
          void'(check_frame(f, s, "freed"));
          snap_live[f][s] = 0;
        end
      end
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  int frame_counter [NUM_FLOWS];
  longint rx_beats = 0;
  longint rx_cycles = 0;
  bit     measuring = 0;

  always_ff @(posedge rx_clk) begin
    if (measuring) begin
      rx_cycles <= rx_cycles + 1;
      rx_beats  <= rx_beats + longint'(rx_tvalid && rx_tready);
    end
  end

  time beat_end = 0;

  // one beat, driven at the falling edge and held until taken
  task automatic beat(input int flow, input logic [1:0] user, input logic last, input logic [31:0] keep,
                      input logic [255:0] data);
    bit taken;
    if ($time != beat_end) begin
      @(negedge rx_clk);
    end
    rx_tvalid = 1'b1;
    rx_tdest  = 5'(flow);
    rx_tuser  = user;
    rx_tlast  = last;
    rx_tkeep  = keep;
    rx_tdata  = data;
    do begin
      taken = rx_tready;
      @(negedge rx_clk);
    end while (!taken);
    rx_tvalid = 1'b0;
    beat_end  = $time;
  endtask

  task automatic send_slice(input int flow, input int frame, input int slice, input int bytes,
                            input bit first, input bit last, input int cut_beat = -1);
    int beats;
    beats = (bytes + 31) / 32;
    for (int b = 0; b < beats; b++) begin
      logic [255:0] data;
      logic [31:0]  keep;
      int           n;
      n    = (b == beats - 1) ? bytes - 32 * b : 32;
      keep = (n == 32) ? 32'hffff_ffff : (32'd1 << n) - 1;
      for (int i = 0; i < 32; i++) begin
        data[8*i +: 8] = data_byte(flow, frame, slice, 32 * b + i);
      end
      if (b == cut_beat) begin
        // a keep with a hole is a protocol error
        keep = 32'hffff_fff0 | 32'h1;
      end
      beat(flow, {last, first}, b == beats - 1, keep, data);
    end
  endtask

  task automatic send_frame(input int flow, input int slices, input int min_bytes, input int max_bytes,
                            input int abort_slice = -1);
    int key;
    int frame;
    frame = frame_counter[flow];
    frame_counter[flow]++;
    key = flow * 65536 + frame;
    frame_slices[key] = slices;
    for (int k = 0; k < slices; k++) begin
      int bytes;
      bytes = $urandom_range(max_bytes, min_bytes);
      if (bytes < 4) bytes = 4;
      slice_bytes[key][k] = bytes;
      if (k == abort_slice) begin
        frame_bad[key] = 1;
        send_slice(flow, frame, k, (bytes < 64) ? 64 : bytes, k == 0, k == slices - 1, 1);
        return;
      end
      send_slice(flow, frame, k, bytes, k == 0, k == slices - 1);
    end
  endtask

  task automatic core_cycles(input int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic settle();
    int quiet;
    quiet = 0;
    while (quiet < 300) begin
      @(posedge clk);
      if (mem_awvalid || mem_wvalid || mem_bvalid || cmp_valid || u_writer.desc_count != 0 || b_due.size() != 0) begin
        quiet = 0;
      end else begin
        quiet++;
      end
    end
  endtask

  // scheduler stand-in, with the view two cycles before the request
  task automatic tick_new(input int flow, input int slot);
    @(posedge clk);
    tk_view_valid <= 1'b1;
    tk_view_flow  <= 5'(flow);
    @(posedge clk);
    tk_view_valid <= 1'b0;
    @(posedge clk);
    tk_req_valid <= 1'b1;
    tk_req_flow  <= 5'(flow);
    tk_req_kind  <= TICK_NEW;
    tk_req_slot  <= 2'(slot);
    tk_req_drop  <= '0;
    @(posedge clk);
    tk_req_valid <= 1'b0;
  endtask

  task automatic send_done(input int flow);
    @(posedge clk);
    rd_start_valid <= 1'b1;
    rd_start_flow  <= 5'(flow);
    @(posedge clk);
    rd_start_valid <= 1'b0;
    core_cycles(10);
    rd_done_valid <= 1'b1;
    rd_done_flow  <= 5'(flow);
    @(posedge clk);
    rd_done_valid <= 1'b0;
  endtask

  function automatic int slot_with(input int flow, input logic [2:0] state, input int nth);
    int seen;
    seen = 0;
    for (int rank = 0; rank < 4; rank++) begin
      for (int s = 0; s < 4; s++) begin
        if (u_slots.row_state[flow][3*(s) +: 3] == state && u_slots.row_order[flow][2*(s) +: 2] == 2'(rank)) begin
          if (seen == nth) return s;
          seen++;
        end
      end
    end
    return -1;
  endfunction

  // The ring registers change only while every flow is disabled, as the
  // register block enforces.
  task automatic set_ring(input logic [39:6] base, input logic [4:0] log2);
    cr_flow_enable = '0;
    core_cycles(3);
    cr_ring_base = base;
    cr_ring_log2 = log2;
    core_cycles(3);
    cr_flow_enable = '1;
    while (u_writer.disable_pending != '0) core_cycles(1);
  endtask

  task automatic reset_all();
    rst         <= 1'b1;
    rx_rst      <= 1'b1;
    rx_core_rst <= 1'b1;
    core_cycles(20);
    rst <= 1'b0;
    core_cycles(3);
    rx_core_rst <= 1'b0;
    @(posedge rx_clk);
    rx_rst <= 1'b0;
    core_cycles(40);
    cr_flow_enable = '1;
    // the ingress drops everything through the first rx_tlast after a reset
    send_slice(31, 0, 0, 32, 1, 1);
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  // random traffic on a few flows, small ring so that room is made often
  task automatic test_random();
    // a base off the 4 KB grid moves the 4 KB splits inside the slices
    set_ring(34'h0_0012_345, 5'd13);
    aw_ready_pct = 70;
    w_ready_pct  = 80;
    b_latency    = 60;
    for (int n = 0; n < 60; n++) begin
      int flow;
      flow = $urandom_range(3);
      send_frame(flow, $urandom_range(6, 1), 4, (n % 5 == 0) ? 40000 : 3000,
                 (n % 13 == 7) ? 0 : -1);
    end
    settle();
  endtask

  // DR-15: back-to-back one-beat slices of one flow at full rate
  task automatic test_short_slices();
    int key;
    b_latency = 100;
    measuring = 1;
    for (int n = 0; n < 40; n++) begin
      send_frame(2, 16, 4, 32);
    end
    measuring = 0;
    settle();
    $display("FIGURE rx_beat_permille %0d", rx_beats * 1000 / rx_cycles);
    if (rx_beats * 1000 / rx_cycles < 990) fail("one-beat slices do not reach full rate");
    key = 0;
  endtask

  // S5 and DR-2: A SENT, B and C READY, D needs room at the ring end
  task automatic test_room();
    int slot_a;
    int slot_b;
    int slot_c;
    int dropped_before;
    set_ring(cr_ring_base, 5'd13);
    send_frame(5, 2, 41000, 42000);
    settle();
    slot_a = slot_with(5, SLOT_READY, 0);
    tick_new(5, slot_a);
    send_done(5);
    if (u_slots.row_state[5][3*(slot_a) +: 3] != SLOT_SENT) fail("A is not SENT");
    send_frame(5, 2, 41000, 42000);
    send_frame(5, 2, 41000, 42000);
    settle();
    slot_b = slot_with(5, SLOT_READY, 0);
    slot_c = slot_with(5, SLOT_READY, 1);
    dropped_before = frames_dropped;
    // D starts at about 3900 units, its second slice wraps and needs rp above 4096
    send_frame(5, 2, 41000, 42000);
    settle();
    if (u_slots.row_state[5][3*(slot_a) +: 3] != SLOT_FREE) fail("SENT frame A was not freed for room");
    if (u_slots.row_state[5][3*(slot_b) +: 3] != SLOT_FREE) fail("oldest READY frame B was not freed for room");
    if (u_slots.row_state[5][3*(slot_c) +: 3] != SLOT_READY) fail("newest READY frame C was freed");
    if (frames_dropped - dropped_before != 3) fail($sformatf("%0d drops, expected A, B and D", frames_dropped - dropped_before));
  endtask

  // S1: an aborted frame returns wp to its start
  task automatic test_abort();
    int start_before;
    int slot;
    send_frame(7, 3, 200, 300);
    settle();
    start_before = int'(u_slots.row_wp[7]);
    send_frame(7, 4, 3000, 4000, 2);
    settle();
    if (int'(u_slots.row_wp[7]) != start_before) fail("wp not returned to the dropped frame's start");
    send_frame(7, 2, 100, 200);
    settle();
    slot = slot_with(7, SLOT_READY, 1);
    if (slot < 0 || int'(snap_entry[7][slot][0][38:18]) != start_before) fail("next frame does not start at the dropped frame's start");
    if (proto_errors != 1) fail($sformatf("%0d protocol errors, expected 1", proto_errors));
  endtask

  // S3: rx reset with bursts in flight
  task automatic test_rx_reset();
    int ready_before;
    aw_ready_pct = 30;
    w_ready_pct  = 30;
    b_latency    = 200;
    fork
      begin
        send_frame(9, 3, 20000, 30000);
      end
      begin
        core_cycles(900);
        rx_rst <= 1'b1;
      end
    join_any
    disable fork;
    rx_tvalid = 1'b0;
    core_cycles(120);
    if (rx_tready) fail("rx_tready high during rx reset");
    rx_rst <= 1'b0;
    ready_before = frames_ready;
    while (!u_writer.xb_flush_done) begin
      @(posedge rx_clk);
      if (rx_tready) fail("rx_tready high before the writer finished its bursts");
    end
    core_cycles(50);
    if (aw_addr_q.size() != 0 || cur_active) fail("issued burst left incomplete");
    if (u_writer.wb_done_seq != u_writer.burst_seq) fail("responses not collected");
    if (u_slots.row_open[9]) fail("cut frame still open");
    aw_ready_pct = 100;
    w_ready_pct  = 100;
    b_latency    = 20;
    // the first slice after the reset is discarded through its last beat
    send_slice(9, 999, 0, 64, 1, 1);
    send_frame(9, 2, 300, 500);
    settle();
    if (frames_ready != ready_before + 1) fail("frame after rx reset not stored");
  endtask

  // disabled flows: slots freed at the disable, slices not stored, errors after a mid-frame enable
  task automatic test_disable();
    int dropped_before;
    int ready_before;
    int errors_before;
    send_frame(3, 2, 300, 600);
    send_frame(3, 2, 300, 600);
    settle();
    if (slot_with(3, SLOT_READY, 1) < 0) fail("two READY frames expected");
    dropped_before = frames_dropped;
    // a frame cut by the disable between its slices
    send_slice(3, frame_counter[3], 0, 200, 1, 0);
    frame_bad[3 * 65536 + frame_counter[3]] = 1;
    frame_slices[3 * 65536 + frame_counter[3]] = 2;
    frame_counter[3]++;
    settle();
    cr_flow_enable[3] = 1'b0;
    core_cycles(50);
    for (int s = 0; s < 4; s++) begin
      if (u_slots.row_state[3][3*s +: 3] != SLOT_FREE) fail("slot of a disabled flow not freed");
    end
    if (frames_dropped - dropped_before != 3) fail($sformatf("%0d drops at the disable, expected 3", frames_dropped - dropped_before));
    // the rest of the cut frame and a whole frame while disabled
    dropped_before = frames_dropped;
    ready_before   = frames_ready;
    send_slice(3, frame_counter[3] - 1, 1, 100, 0, 1);
    send_frame(3, 2, 100, 200);
    frame_bad[3 * 65536 + frame_counter[3] - 1] = 1;
    settle();
    if (frames_dropped - dropped_before != 1) fail("a frame of a disabled flow must count as dropped once");
    if (frames_ready != ready_before) fail("frame of a disabled flow stored");
    // a protocol error in the only slice of a frame of the disabled flow
    for (int cut = 3; cut >= 0; cut -= 3) begin
      dropped_before = frames_dropped;
      errors_before  = proto_errors;
      frame_bad[3 * 65536 + frame_counter[3]] = 1;
      send_slice(3, frame_counter[3], 0, 256, 1, 1, cut);
      frame_counter[3]++;
      settle();
      if (frames_dropped != dropped_before) fail($sformatf("disabled flow, fault on beat %0d of 8 counted a drop", cut + 1));
      if (proto_errors - errors_before != 1) fail($sformatf("disabled flow, fault on beat %0d of 8 counted %0d protocol errors", cut + 1, proto_errors - errors_before));
    end
    // enabled in the middle of a frame
    cr_flow_enable[3] = 1'b1;
    core_cycles(10);
    errors_before = proto_errors;
    send_slice(3, 900, 1, 100, 0, 0);
    send_slice(3, 900, 2, 100, 0, 1);
    send_frame(3, 2, 100, 200);
    settle();
    if (proto_errors - errors_before != 1) fail("mid-frame enable must count one protocol error");
    if (frames_ready != ready_before + 1) fail("frame after the enable not stored");
  endtask

  // DR-3: slices over 32 KiB at ring offsets above 2^20 units
  task automatic test_high_offset();
    set_ring(34'h3_0000_0000 >> 6, 5'd21);
    core_cycles(5);
    // start the flow's write pointer high in its ring
    u_slots.row_wp[4] = 22'd1_500_000;
    send_frame(4, 3, 33000, 60000);
    send_frame(4, 2, 33000, 60000);
    settle();
    for (int s = 0; s < 4; s++) begin
      if (u_slots.row_state[4][3*s +: 3] == SLOT_READY && snap_entry[4][s][0][38:18] < 21'd1_048_576)
        fail("frame not stored above 2^20 units");
    end
  endtask

  // a new first slice before the last slice of the open frame drops it and takes its start
  task automatic test_cut();
    int key;
    int start_before;
    send_frame(6, 1, 500, 600);
    settle();
    start_before = int'(u_slots.row_wp[6]);
    key = 6 * 65536 + frame_counter[6];
    frame_bad[key] = 1;
    frame_slices[key] = 2;
    slice_bytes[key][0] = 1000;
    send_slice(6, frame_counter[6], 0, 1000, 1, 0);
    frame_counter[6]++;
    send_frame(6, 2, 3000, 3100);
    settle();
    if (slot_with(6, SLOT_READY, 1) < 0) fail("frame after the cut frame not READY");
    else if (int'(snap_entry[6][slot_with(6, SLOT_READY, 1)][0][38:18]) != start_before) fail("new frame does not take the cut frame's start");
  endtask

  // one slice marked last only, with a keep or tdest fault on one beat
  task automatic later_slice(input int flow, input int beats, input int fault_beat, input logic [31:0] fault_keep,
                             input bit tdest_change);
    for (int b = 0; b < beats; b++) begin
      logic [255:0] data;
      logic [31:0]  keep;
      int           dest;
      for (int i = 0; i < 32; i++) begin
        data[8*i +: 8] = data_byte(flow, 4095, 1, 32 * b + i);
      end
      keep = 32'hffff_ffff;
      dest = flow;
      if (b == fault_beat && !tdest_change) keep = fault_keep;
      if (b == fault_beat && tdest_change) dest = (flow + 1) % NUM_FLOWS;
      beat(dest, 2'b10, b == beats - 1, keep, data);
    end
  endtask

  // A later slice with no frame open is one protocol error, whatever faults
  // of its own it carries, and the next frame of the flow is stored.
  task automatic test_later_fault();
    int flow;
    int errors_before;
    int dropped_before;
    int slices_before;
    int ready_before;
    string what;

    flow = 10;
    for (int c = 0; c < 7; c++) begin
      send_frame(flow, 2, 100, 300);
      settle();
      errors_before  = proto_errors;
      dropped_before = frames_dropped;
      slices_before  = slices_counted;
      ready_before   = frames_ready;
      case (c)
        0: begin what = "keep 0x0000ffff on beat 4 of 8"; later_slice(flow, 8, 3, 32'h0000_ffff, 0); end
        1: begin what = "keep 0x0000ffff on beat 2 of 8"; later_slice(flow, 8, 1, 32'h0000_ffff, 0); end
        2: begin what = "keep 0x0000f0f0 on beat 8 of 8"; later_slice(flow, 8, 7, 32'h0000_f0f0, 0); end
        3: begin what = "tdest change on beat 4 of 8"; later_slice(flow, 8, 3, '0, 1); end
        4: begin what = "tdest change on beat 8 of 8"; later_slice(flow, 8, 7, '0, 1); end
        5: begin what = "keep 0x0000f0f0 on beat 1 of 1"; later_slice(flow, 1, 0, 32'h0000_f0f0, 0); end
        default: begin what = "one beat, no fault of its own"; later_slice(flow, 1, -1, '0, 0); end
      endcase
      settle();
      if (proto_errors - errors_before != 1) fail($sformatf("later slice, %s: %0d protocol errors, expected 1", what, proto_errors - errors_before));
      if (frames_dropped != dropped_before) fail($sformatf("later slice, %s: %0d drops, expected none", what, frames_dropped - dropped_before));
      if (slices_counted != slices_before) fail($sformatf("later slice, %s: %0d slices counted, expected none", what, slices_counted - slices_before));
      send_frame(flow, 2, 100, 300);
      settle();
      if (frames_ready != ready_before + 1) fail($sformatf("later slice, %s: the next frame was not stored", what));

      // free the slots for the next case
      cr_flow_enable[flow] = 1'b0;
      core_cycles(50);
      cr_flow_enable[flow] = 1'b1;
      while (u_writer.disable_pending != '0) core_cycles(1);
    end
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "random";
    fork
      begin
        #(200_000_000);
        $display("state: flush %0d desc %0d read %0d head %0d tail %0d lasts %0d/%0d s1 %0d s2 %0d wvalid %0d awcount %0d awvalid %0d seq %0d done %0d e0 %0d e1 %0d scan %0d wr %0d hold %0d",
                 u_writer.flush_state, u_writer.desc_count, u_writer.desc_read, u_writer.desc_head, u_writer.desc_tail,
                 u_writer.lasts_held, u_writer.lasts_ahead, u_writer.stage1_valid, u_writer.stage2_valid, mem_wvalid,
                 u_writer.aw_count, mem_awvalid, u_writer.burst_seq, u_writer.wb_done_seq, u_writer.e0_valid,
                 u_writer.e1_valid, u_writer.scan_ptr, xb_wr_ptr, xb_hold);
        $display("BENCH FAIL watchdog");
        $finish;
      end
    join_none
    reset_all();
    case (test_name)
      "random":       test_random();
      "short_slices": test_short_slices();
      "room":         test_room();
      "abort":        test_abort();
      "rx_reset":     test_rx_reset();
      "disable":      test_disable();
      "high_offset":  test_high_offset();
      "cut":          test_cut();
      "later_fault":  test_later_fault();
      default:        fail("unknown test");
    endcase
    settle();
    for (int f = 0; f < NUM_FLOWS; f++) begin
      for (int s = 0; s < 4; s++) begin
        if (snap_live[f][s]) void'(check_frame(f, s, "end"));
      end
    end
    $display("frames ready %0d, dropped %0d, slices %0d, bursts %0d, beats %0d, protocol errors %0d",
             frames_ready, frames_dropped, slices_counted, aw_count, w_beats, proto_errors);
    if (frames_ready == 0) fail("no frame became READY");
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
