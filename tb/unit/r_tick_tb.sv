// ============================================================================
// r_tick_tb.sv
// Unit testbench of tick evaluation, realignment and eligibility
// ============================================================================

`timescale 1ns/1ps

module r_tick_tb;

  import fsync_pkg::*;

  // ==========================================================================
  // Clocks and unit under test
  // ==========================================================================

  logic clk     = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst     = 1'b1;
  logic cfg_rst = 1'b1;
  logic scan_en = 1'b0;

  always #0.5 clk = !clk;
  always #5 cfg_clk = !cfg_clk;

  logic          ctx_wen;
  logic [4:0]    ctx_waddr;
  logic [91:0]   ctx_wdata;
  logic [91:0]   ctx_wmask;
  logic [31:0]   flow_enable;
  logic [63:0]   core_time;
  logic          core_time_valid;
  logic          tk_view_valid;
  logic [4:0]    tk_view_flow;
  logic [11:0]   tk_view_state;
  logic [7:0]    tk_view_rank;
  logic [1:0]    tk_view_send;
  logic          tk_view_last_valid;
  logic [1:0]    tk_view_last_slot;
  logic          tk_req_valid;
  logic [4:0]    tk_req_flow;
  logic [1:0]    tk_req_kind;
  logic [1:0]    tk_req_slot;
  logic [3:0]    tk_req_drop;
  logic [4:0]    tll_view_flow;
  logic [31:0]   tll_elig_stamp;
  logic [3:0]    tll_stamp_valid;
  logic [3:0]    tll_elig_sticky;
  logic          elig_set_valid;
  logic [4:0]    elig_set_flow;
  logic [3:0]    elig_set_mask;
  logic          idx_tk_claim;
  logic          idx_tk_valid;
  logic [10:0]   idx_tk_row;
  logic          sq_valid;
  logic [4:0]    sq_flow;
  logic          sq_pop;
  logic          tkr_valid;
  logic [4:0]    tkr_flow;
  logic [1:0]    tkr_slot;
  logic          ev_tick_late;
  logic          ev_repeat;
  logic          cmp_valid;
  logic [4:0]    cmp_flow;
  logic [1:0]    cmp_slot;
  logic          cmp_ready;
  logic          slot_alloc_valid;
  logic [4:0]    slot_alloc_flow;
  logic [1:0]    slot_alloc_slot;

  fsync_sched #(.NUM_FLOWS(32)) u_sched (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .cfg_clk            (cfg_clk),
    .cfg_rst            (cfg_rst),
    .ctx_wen            (ctx_wen),
    .ctx_waddr          (ctx_waddr),
    .ctx_wdata          (ctx_wdata),
    .ctx_wmask          (ctx_wmask),
    .cr_flow_enable     (flow_enable),
    .core_time          (core_time),
    .core_time_valid    (core_time_valid),
    .tk_view_valid      (tk_view_valid),
    .tk_view_flow       (tk_view_flow),
    .tk_view_state      (tk_view_state),
    .tk_view_rank       (tk_view_rank),
    .tk_view_send       (tk_view_send),
    .tk_view_last_valid (tk_view_last_valid),
    .tk_view_last_slot  (tk_view_last_slot),
    .tk_req_valid       (tk_req_valid),
    .tk_req_flow        (tk_req_flow),
    .tk_req_kind        (tk_req_kind),
    .tk_req_slot        (tk_req_slot),
    .tk_req_drop        (tk_req_drop),
    .tll_view_flow      (tll_view_flow),
    .tll_elig_stamp     (tll_elig_stamp),
    .tll_stamp_valid    (tll_stamp_valid),
    .tll_elig_sticky    (tll_elig_sticky),
    .elig_set_valid     (elig_set_valid),
    .elig_set_flow      (elig_set_flow),
    .elig_set_mask      (elig_set_mask),
    .idx_tk_claim       (idx_tk_claim),
    .idx_tk_valid       (idx_tk_valid),
    .idx_tk_row         (idx_tk_row),
    .sq_valid           (sq_valid),
    .sq_flow            (sq_flow),
    .sq_pop             (sq_pop),
    .tkr_valid          (tkr_valid),
    .tkr_flow           (tkr_flow),
    .tkr_slot           (tkr_slot),
    .ev_tick_late       (ev_tick_late),
    .ev_repeat          (ev_repeat)
  );

  fsync_tll #(.NUM_FLOWS(32)) u_tll (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .cr_flow_enable   (flow_enable),
    .core_time        (core_time),
    .cmp_valid        (cmp_valid),
    .cmp_flow         (cmp_flow),
    .cmp_slot         (cmp_slot),
    .cmp_ready        (cmp_ready),
    .slot_alloc_valid (slot_alloc_valid),
    .slot_alloc_flow  (slot_alloc_flow),
    .slot_alloc_slot  (slot_alloc_slot),
    .tll_view_flow    (tll_view_flow),
    .tll_elig_stamp   (tll_elig_stamp),
    .tll_stamp_valid  (tll_stamp_valid),
    .tll_elig_sticky  (tll_elig_sticky),
    .elig_set_valid   (elig_set_valid),
    .elig_set_flow    (elig_set_flow),
    .elig_set_mask    (elig_set_mask)
  );

  // ==========================================================================
  // Slot table model
  // ==========================================================================

  // Applies tick requests exactly as the read-side interface defines them
  // and checks that each one is legal against the current state.
  logic [2:0] slot_state [32][4];
  int         alloc_seq  [32][4];
  logic [1:0] send_state [32];
  logic [1:0] send_slot  [32];
  logic       last_valid [32];
  logic [1:0] last_slot  [32];
  int         alloc_frame   [32];
  int         frame_of_slot [32][4];
  int         seq_count = 0;
  int         errors    = 0;
  int         done_delay = 8;

  function automatic logic [1:0] rank_of(input int f, input int s);
    int r;
    r = 0;
    for (int t = 0; t < 4; t++) begin
      if (t != s && slot_state[f][t] != SLOT_FREE && alloc_seq[f][t] < alloc_seq[f][s]) begin
        r++;
      end
    end
    return 2'(r);
  endfunction

  always @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      tk_view_state[3*s +: 3] <= slot_state[tk_view_flow][s];
      tk_view_rank[2*s +: 2]  <= rank_of(tk_view_flow, s);
    end
    tk_view_send       <= send_state[tk_view_flow];
    tk_view_last_valid <= last_valid[tk_view_flow];
    tk_view_last_slot  <= last_slot[tk_view_flow];
  end

  // request log for the checks
  int requests_new    [32];
  int requests_repeat [32];
  int dropped         [32];
  int repeats_seen    = 0;
  int late_seen       = 0;
  int     sent_9       [$];
  longint request_time [$];
  longint request_prev [$];
  int     request_flow [$];

  // Station time as the visit that made a request saw it (two cycles
  // earlier), and as the flow's visit before that saw it (34 cycles earlier).
  longint history [40];

  always @(posedge clk) begin
    history[0] <= longint'(core_time);
    for (int i = 1; i < 40; i++) begin
      history[i] <= history[i-1];
    end
  end

  always @(posedge clk) begin
    if (!rst && tk_req_valid) begin
      int f;
      f = tk_req_flow;
      request_time.push_back(history[1]);
      request_prev.push_back(history[33]);
      request_flow.push_back(f);
      if (f == 9) begin
        sent_9.push_back(frame_of_slot[f][tk_req_slot]);
      end
      if (send_state[f] == SEND_ACTIVE) begin
        $display("ERROR tick request for flow %0d with its send active", f);
        errors++;
      end
      if (tk_req_kind == TICK_NEW) begin
        requests_new[f]++;
        if (slot_state[f][tk_req_slot] != SLOT_READY) begin
          $display("ERROR new choice of flow %0d slot %0d, not READY", f, tk_req_slot);
          errors++;
        end
        for (int s = 0; s < 4; s++) begin
          if (tk_req_drop[s]) begin
            if (slot_state[f][s] != SLOT_READY || s == int'(tk_req_slot)) begin
              $display("ERROR drop of flow %0d slot %0d in state %0d", f, s, slot_state[f][s]);
              errors++;
            end
            slot_state[f][s] = SLOT_FREE;
            dropped[f]++;
          end
        end
        if (send_state[f] == SEND_QUEUED) begin
          slot_state[f][send_slot[f]] = SLOT_FREE;
          dropped[f]++;
        end else if (last_valid[f] && slot_state[f][last_slot[f]] == SLOT_SENT) begin
          slot_state[f][last_slot[f]] = SLOT_FREE;
        end
        slot_state[f][tk_req_slot] = SLOT_CHOSEN;
        send_state[f] = SEND_QUEUED;
        send_slot[f]  = tk_req_slot;
        last_valid[f] = 1'b1;
        last_slot[f]  = tk_req_slot;
      end else begin
        requests_repeat[f]++;
        if (send_state[f] != SEND_NONE || !last_valid[f] || tk_req_slot != last_slot[f] ||
            slot_state[f][tk_req_slot] != SLOT_SENT) begin
          $display("ERROR illegal repeat of flow %0d", f);
          errors++;
        end
        slot_state[f][tk_req_slot] = SLOT_CHOSEN;
        send_state[f] = SEND_QUEUED;
        send_slot[f]  = tk_req_slot;
      end
    end
    if (!rst && ev_repeat) begin
      repeats_seen++;
    end
    if (!rst && ev_tick_late) begin
      late_seen++;
    end
  end

  // Reader model: takes each send at once and ends it after a delay.
  int    done_at [32];
  longint cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  assign sq_pop = sq_valid;

  always @(posedge clk) begin
    if (!rst) begin
      if (sq_pop) begin
        if (send_state[sq_flow] != SEND_QUEUED) begin
          $display("ERROR start of flow %0d without a queued send", sq_flow);
          errors++;
        end
        send_state[sq_flow] = SEND_ACTIVE;
        done_at[sq_flow]    = int'(cycle) + done_delay;
      end
      for (int f = 0; f < 32; f++) begin
        if (send_state[f] == SEND_ACTIVE && done_at[f] == int'(cycle)) begin
          send_state[f] = SEND_NONE;
          slot_state[f][send_slot[f]] = SLOT_SENT;
        end
      end
    end
  end

  // The context row of a disabled flow is never read, so that a context
  // write, which only a disabled flow accepts, never meets a read.
  logic [31:0] enable_seen;

  always @(negedge clk) begin
    if (!rst && u_sched.ctx_ren && !enable_seen[u_sched.ctx_raddr]) begin
      $display("ERROR context row of disabled flow %0d read", u_sched.ctx_raddr);
      errors++;
    end
    enable_seen = flow_enable;
  end

  // Every gate is open in every cycle while scan_en is high.
  logic [4:0] gate_clk;
  int         core_edges = 0;
  int         gate_edges [5] = '{default: 0};

  assign gate_clk[0] = u_tll.stage1_clk;
  assign gate_clk[1] = u_tll.stage2_clk;
  assign gate_clk[2] = u_sched.div_input_clk;
  assign gate_clk[3] = u_sched.div_dividend_clk;
  assign gate_clk[4] = u_sched.div_rem_clk;

  for (genvar g = 0; g < 5; g++) begin : gen_gate_edges
    always @(posedge gate_clk[g]) begin
      if (scan_en) gate_edges[g]++;
    end
  end

  always @(posedge clk) begin
    if (scan_en) core_edges++;
  end

  task automatic check_gates_open();
    @(negedge clk);
    scan_en = 1'b1;
    repeat (10) @(posedge clk);
    @(negedge clk);
    scan_en = 1'b0;
    for (int g = 0; g < 5; g++) begin
      if (core_edges != 10 || gate_edges[g] != core_edges) begin
        $display("ERROR gate %0d gave %0d edges in %0d shift cycles", g, gate_edges[g], core_edges);
        errors++;
      end
    end
  endtask

  // Frame source: each frame is allocated a while before it completes.
  longint alloc_time [32];
  longint done_time  [32];
  logic   filling    [32];
  logic [1:0] fill_slot [32];
  logic   waiting    [32];

  always @(posedge clk) begin
    logic taken;
    taken = 1'b0;
    slot_alloc_valid <= 1'b0;
    if (!rst) begin
      for (int f = 0; f < 32; f++) begin
        if (!filling[f] && alloc_time[f] >= 0 && longint'(core_time) >= alloc_time[f]) begin
          int pick;
          pick = -1;
          for (int s = 3; s >= 0; s--) begin
            if (slot_state[f][s] == SLOT_FREE) begin
              pick = s;
            end
          end
          if (pick < 0) begin
            $display("ERROR flow %0d has no FREE slot for a new frame", f);
            errors++;
          end else if (!taken) begin
            taken = 1'b1;
            slot_state[f][pick]    = SLOT_FILLING;
            alloc_seq[f][pick]     = seq_count++;
            frame_of_slot[f][pick] = alloc_frame[f];
            filling[f]   = 1'b1;
            fill_slot[f] = 2'(pick);
            slot_alloc_valid <= 1'b1;
            slot_alloc_flow  <= 5'(f);
            slot_alloc_slot  <= 2'(pick);
          end
        end
      end
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      cmp_valid <= 1'b0;
    end else begin
      if (cmp_valid && cmp_ready) begin
        slot_state[cmp_flow][cmp_slot] = SLOT_READY;
        filling[cmp_flow] = 1'b0;
        waiting[cmp_flow] = 1'b0;
        alloc_time[cmp_flow] = -1;
        cmp_valid <= 1'b0;
      end else if (!cmp_valid) begin
        logic taken;
        taken = 1'b0;
        for (int f = 0; f < 32; f++) begin
          if (filling[f] && !waiting[f] && longint'(core_time) >= done_time[f] && !taken) begin
            taken = 1'b1;
            waiting[f] = 1'b1;
            cmp_valid <= 1'b1;
            cmp_flow  <= 5'(f);
            cmp_slot  <= fill_slot[f];
          end
        end
      end
    end
  end

  // ==========================================================================
  // Context writes
  // ==========================================================================

  // One register word a write, as the register block makes them.
  task automatic write_context(input int f, input longint period, input int phase, input int guard);
    logic [91:0] row;
    logic [91:0] mask [4];
    row     = {16'(guard), 30'(phase), 46'(period)};
    mask[0] = 92'({32{1'b1}});
    mask[1] = 92'({14{1'b1}}) << 32;
    mask[2] = 92'({30{1'b1}}) << 46;
    mask[3] = 92'({16{1'b1}}) << 76;
    for (int w = 0; w < 4; w++) begin
      @(posedge cfg_clk);
      ctx_wen   <= 1'b1;
      ctx_waddr <= 5'(f);
      ctx_wdata <= row & mask[w];
      ctx_wmask <= mask[w];
      @(posedge cfg_clk);
      ctx_wen   <= 1'b0;
    end
    repeat (2) @(posedge cfg_clk);
  endtask

  // ==========================================================================
  // Tick time check
  // ==========================================================================

  // Times in 2^-16 ns. A tick at T must be requested at the first visit at
  // which station time has reached T, and never before.
  longint tick_next;
  longint tick_period;
  int     tick_flow = -1;
  int     ticks_checked = 0;

  function automatic longint first_tick_after(input longint now, input longint phase, input longint period);
    longint offset;
    longint k;
    offset = (now << 16) - (phase << 16);
    if (offset < 0) begin
      k = -((-offset) / period);
    end else begin
      k = offset / period + 1;
    end
    return (phase << 16) + k * period;
  endfunction

  task automatic advance_time(input longint step);
    // Every request of the checked flow must fall at its expected tick.
    core_time <= core_time + 64'(step);
    repeat (48) @(posedge clk);
    while (request_flow.size() != 0) begin
      longint t;
      longint previous;
      int f;
      t      = request_time.pop_front();
      previous = request_prev.pop_front();
      f      = request_flow.pop_front();
      if (f == tick_flow) begin
        if ((t << 16) < tick_next) begin
          $display("ERROR tick of flow %0d at %0d ns, before its tick time %0d", f, t, tick_next >>> 16);
          errors++;
        end
        if ((previous << 16) >= tick_next) begin
          $display("ERROR tick of flow %0d at %0d ns is late, tick time %0d", f, t, tick_next >>> 16);
          errors++;
        end
        tick_next += tick_period;
        ticks_checked++;
      end
    end
    if (tick_flow >= 0 && longint'(core_time) << 16 >= tick_next + 2 * tick_period) begin
      $display("ERROR flow %0d missed its tick at %0d ns", tick_flow, tick_next >>> 16);
      errors++;
      tick_next += tick_period;
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  int unsigned seed = 1;
  string test = "drift";
  int    guard_ns = 20_000;
  longint start_ns = 64'd5_000_000_000;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("guard_ns=%d", guard_ns));
    void'($value$plusargs("start_ns=%d", start_ns));
    void'($urandom(seed));
    ctx_wen         = 1'b0;
    ctx_waddr       = '0;
    ctx_wdata       = '0;
    ctx_wmask       = '0;
    flow_enable     = '0;
    core_time       = 64'(start_ns);
    core_time_valid = 1'b0;
    cmp_valid       = 1'b0;
    for (int f = 0; f < 32; f++) begin
      send_state[f] = SEND_NONE;
      last_valid[f] = 1'b0;
      last_slot[f]  = 2'd0;
      alloc_time[f] = -1;
      filling[f]    = 1'b0;
      waiting[f]    = 1'b0;
      alloc_frame[f]     = -1;
      requests_new[f]    = 0;
      requests_repeat[f] = 0;
      dropped[f]         = 0;
      for (int s = 0; s < 4; s++) begin
        slot_state[f][s]    = SLOT_FREE;
        alloc_seq[f][s]     = 0;
        frame_of_slot[f][s] = -1;
      end
    end
    repeat (3) @(posedge cfg_clk);
    cfg_rst = 1'b0;
    rst     = 1'b0;
    repeat (10) @(posedge clk);

    fork
      begin
        if (test == "drift") begin
          run_drift();
        end else if (test == "guard") begin
          run_guard();
        end else if (source_case(test)) begin
          run_source();
        end else if (test == "bound") begin
          run_bound();
        end else if (test == "round") begin
          run_round();
        end else if (test == "displaced") begin
          run_displaced();
        end else if (test == "step_then_displaced") begin
          run_step_then_displaced();
        end else begin
          $display("ERROR unknown test %s", test);
          errors++;
        end
      end
      begin
        repeat (3_000_000) @(posedge clk);
        $display("ERROR watchdog");
        errors++;
      end
    join_any
    disable fork;

    check_gates_open();

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  // ==========================================================================
  // Fractional period drift and realignment on enable
  // ==========================================================================

  // 59.94 Hz is 16,683,333.33 ns. Over 2000 periods a whole-nanosecond
  // period would be 667 ns off, while the bench allows no error at all.
  task automatic run_drift();
    longint period;
    longint phase;
    longint step;
    period = (64'd16_683_333 << 16) + 64'd21_845;
    phase  = start_ns < 64'd1_000_000 ? 64'd7_654_321 : 64'd1234;

    // A flow whose last frame was sent repeats it at every tick.
    tick_flow = 3;
    slot_state[3][0] = SLOT_SENT;
    last_valid[3]    = 1'b1;
    write_context(3, period, int'(phase), 0);

    // Two more flows tick beside it, at other rates, and must not disturb it.
    slot_state[17][1] = SLOT_SENT;
    last_valid[17]    = 1'b1;
    last_slot[17]     = 2'd1;
    slot_state[30][2] = SLOT_SENT;
    last_valid[30]    = 1'b1;
    last_slot[30]     = 2'd2;
    write_context(17, 64'd20_000_000 << 16, 777, 0);
    write_context(30, (64'd41_708_333 << 16) + 64'd21_845, 5_000, 0);
    core_time_valid = 1'b1;
    flow_enable[3]  = 1'b1;
    flow_enable[17] = 1'b1;
    flow_enable[30] = 1'b1;
    tick_period = period;
    tick_next   = first_tick_after(longint'(core_time), phase, period);
    repeat (400) @(posedge clk);

    for (int n = 0; n < 6000; n++) begin
      step = (period >>> 16) / 8 + longint'($urandom % 32'(period >>> 19));
      advance_time(step);
    end
    // Close in on the next ticks to the nanosecond: one below the tick time
    // gives no tick, the tick time itself gives one.
    for (int n = 0; n < 3; n++) begin
      longint due;
      int     count;
      due = (tick_next + 65535) >>> 16;
      advance_time(due - 1 - longint'(core_time));
      count = ticks_checked;
      advance_time(1);
      if (ticks_checked != count + 1) begin
        $display("ERROR no tick at the exact tick time %0d ns", due);
        errors++;
      end
      advance_time((period >>> 16) / 2);
    end
    $display("drift: %0d ticks checked, last tick time %0d ns", ticks_checked, (tick_next - period) >>> 16);
    begin
      longint span;
      span = longint'(core_time) - start_ns;
      $display("other flows: %0d and %0d repeats, %0d and %0d expected", requests_repeat[17],
               requests_repeat[30], span / 20_000_000, span / 41_708_333);
      if (requests_repeat[17] < span / 20_000_000 - 2 || requests_repeat[17] > span / 20_000_000 + 1 ||
          requests_repeat[30] < span / 41_708_333 - 2 || requests_repeat[30] > span / 41_708_333 + 1) begin
        $display("ERROR the other flows did not tick at their own rates");
        errors++;
      end
    end
    if (ticks_checked < 1000) begin
      $display("ERROR only %0d ticks checked", ticks_checked);
      errors++;
    end

    // Disable, move the phase by 5 ms and enable again within microseconds.
    flow_enable[3] = 1'b0;
    repeat (40) @(posedge clk);
    phase = phase + 5_000_000;
    write_context(3, period, int'(phase), 0);
    flow_enable[3] = 1'b1;
    tick_next = first_tick_after(longint'(core_time), phase, period);
    repeat (400) @(posedge clk);
    ticks_checked = 0;
    for (int n = 0; n < 200; n++) begin
      step = (period >>> 16) / 8 + longint'($urandom % 32'(period >>> 19));
      advance_time(step);
    end
    $display("realign: %0d ticks checked on the new phase", ticks_checked);
    if (ticks_checked < 33) begin
      $display("ERROR only %0d ticks checked after the realignment", ticks_checked);
      errors++;
    end

    // A step of more than a period realigns without replaying missed ticks.
    core_time <= core_time + 64'd100_000_000;
    repeat (40) @(posedge clk);
    request_time.delete();
    request_prev.delete();
    request_flow.delete();
    tick_next = first_tick_after(longint'(core_time), phase, period);
    repeat (400) @(posedge clk);
    ticks_checked = 0;
    for (int n = 0; n < 100; n++) begin
      step = (period >>> 16) / 8 + longint'($urandom % 32'(period >>> 19));
      advance_time(step);
    end
    $display("step: %0d ticks checked after a 100 ms step", ticks_checked);
    if (ticks_checked < 16 || requests_new[3] != 0) begin
      $display("ERROR after the step: %0d ticks, %0d new choices", ticks_checked, requests_new[3]);
      errors++;
    end

    // A step back of 100 ms leaves the tick six periods ahead, which
    // realigns too.
    core_time <= core_time - 64'd100_000_000;
    repeat (40) @(posedge clk);
    request_time.delete();
    request_prev.delete();
    request_flow.delete();
    tick_next = first_tick_after(longint'(core_time), phase, period);
    repeat (400) @(posedge clk);
    ticks_checked = 0;
    for (int n = 0; n < 100; n++) begin
      step = (period >>> 16) / 8 + longint'($urandom % 32'(period >>> 19));
      advance_time(step);
    end
    $display("step back: %0d ticks checked", ticks_checked);
    if (ticks_checked < 16) begin
      $display("ERROR after the step back: %0d ticks", ticks_checked);
      errors++;
    end

    // A jump of 2^34 ns plus 1 ms would alias in the 34-bit tick times. It
    // must realign all the same, with no tick on the way.
    begin
      int repeats;
      repeats = requests_repeat[3];
      core_time <= core_time + 64'd17_180_869_184;
      repeat (40) @(posedge clk);
      if (requests_repeat[3] != repeats) begin
        $display("ERROR a tick came with the time jump");
        errors++;
      end
    end
    request_time.delete();
    request_prev.delete();
    request_flow.delete();
    tick_next = first_tick_after(longint'(core_time), phase, period);
    repeat (400) @(posedge clk);
    ticks_checked = 0;
    for (int n = 0; n < 100; n++) begin
      step = (period >>> 16) / 8 + longint'($urandom % 32'(period >>> 19));
      advance_time(step);
    end
    $display("jump: %0d ticks checked", ticks_checked);
    if (ticks_checked < 16) begin
      $display("ERROR after the jump: %0d ticks", ticks_checked);
      errors++;
    end
  endtask

  // ==========================================================================
  // Completion jitter around the tick
  // ==========================================================================

  // Frames complete within 3 us of every tick, before or after it, and the
  // guard band is 20 us. Every frame must then be sent at the tick after the
  // one it straddles: one new choice a tick, no drop and no repeat.
  // The stamp that the loop keeps for flow 9, in ns.
  longint stamp_9 = -1;
  logic [4:0] view_flow_q;

  always @(posedge clk) begin
    view_flow_q <= tll_view_flow;
    if (view_flow_q == 5'd9) begin
      stamp_9 = longint'(tll_elig_stamp);
    end
  end

  // Stamp offset from a time, modulo 2^32 ns
  function automatic longint stamp_offset(input longint stamp, input longint time_ns);
    longint offset;
    offset = stamp - (time_ns % 64'd4294967296);
    if (offset > 64'sd2147483648) begin
      offset -= 64'd4294967296;
    end else if (offset < -64'sd2147483648) begin
      offset += 64'd4294967296;
    end
    return offset;
  endfunction

  int guard_flows [3] = '{9, 20, 21};

  task automatic run_guard();
    longint period;
    longint phase;
    longint tick;
    period = 64'd200_000 << 16;
    phase  = 0;
    // Flows 20 and 21 tick with flow 9, so their frames complete together.
    write_context(9, period, int'(phase), guard_ns / 128);
    write_context(20, period, int'(phase), guard_ns / 128);
    write_context(21, period, int'(phase), guard_ns / 128);
    core_time_valid = 1'b1;
    flow_enable[9]  = 1'b1;
    flow_enable[20] = 1'b1;
    flow_enable[21] = 1'b1;
    tick = first_tick_after(longint'(core_time), phase, period) >>> 16;
    repeat (400) @(posedge clk);

    for (int k = 0; k < 40; k++) begin
      foreach (guard_flows[i]) begin
        alloc_time[guard_flows[i]] = tick - 100_000;
        done_time[guard_flows[i]]  = tick - 3_000 + longint'($urandom % 6_001);
      end
      while (longint'(core_time) < tick + 150_000) begin
        advance_time(500);
      end
      tick += 200_000;
    end
    // The filtered completion must sit on the mean completion time, which is
    // the last tick, within the jitter and the 128 ns stamp unit.
    begin
      longint offset;
      offset = stamp_offset(stamp_9, tick - 200_000);
      $display("guard: filtered completion %0d ns from the mean", offset);
      if (offset > 3_000 || offset < -3_000) begin
        $display("ERROR filtered completion is %0d ns from the mean completion time", offset);
        errors++;
      end
    end
    foreach (guard_flows[i]) begin
      int f;
      f = guard_flows[i];
      $display("guard: flow %0d %0d new, %0d repeat, %0d dropped", f, requests_new[f], requests_repeat[f],
               dropped[f]);
      if (requests_repeat[f] > 1 || dropped[f] != 0 || requests_new[f] < 38) begin
        $display("ERROR repeat and drop alternate around the tick");
        errors++;
      end
    end
    $display("guard: %0d repeat events, %0d late", repeats_seen, late_seen);
    if (repeats_seen != requests_repeat[9] + requests_repeat[20] + requests_repeat[21]) begin
      $display("ERROR %0d repeat events", repeats_seen);
      errors++;
    end
  endtask

  // ==========================================================================
  // Source frame timing
  // ==========================================================================

  // Period in ns and loop state of flow 9, taken at its view, when ring
  // stage 0 holds its row
  longint     period_9 = -1;
  longint     period_fine_9 = -1;
  logic [2:0] seen_9;

  always @(posedge clk) begin
    if (tll_view_flow == 5'd9) begin
      period_9      = longint'(u_tll.ring_p[0]) >>> 5;
      period_fine_9 = longint'(u_tll.ring_p[0]);
      seen_9   = u_tll.loop_seen[9];
    end
  end

  typedef int frame_list_t [$];

  // lead of a frame that the source never sends
  localparam int SKIPPED = -1_000_000;

  // Each frame is sent at its own tick, and a tick without a new frame
  // repeats the last one.
  function automatic frame_list_t cadence_sent(input int lead [$]);
    frame_list_t sent;
    int          last;
    last = -1;
    foreach (lead[k]) begin
      if (lead[k] != SKIPPED) begin
        last = k;
      end
      sent.push_back(last);
    end
    return sent;
  endfunction

  // Flow 9 ticks every 20 us with no guard band. Frame k completes
  // source_lead[k] ns before tick k, or after it where that is negative.
  // Tick k must send frame source_sent[k], as a repeat where tick k - 1 sent
  // it too, and source_drops frames are dropped in all. Every frame must be
  // stamped within 1 us of its completion, or source_early_ns before it, and
  // no frame after the station time at which the loop accepted it. The loop
  // must lock at frame source_settled and stay locked, with its period
  // within 1% of source_ns from frame source_within on (source_settled
  // unless given), and at frame source_locked_tick within 1% of
  // source_locked_ns.
  // Frame source_filtered is displaced within the step bound and filtered:
  // early, it is stamped at its completion, and late, 7/8 of its delay
  // before its completion.
  frame_list_t source_lead;
  frame_list_t source_sent;
  int          source_settled;
  longint      source_ns;
  int          source_filtered;
  int          source_drops;
  int          source_locked_tick;
  longint      source_locked_ns;
  int          source_within;
  longint      source_early_ns;
  int          source_guard;

  function automatic void set_source(input frame_list_t lead, input int settled, input longint period_ns,
                                     input int filtered = -1, input int locked_tick = -1,
                                     input longint locked_ns = 0);
    source_lead        = lead;
    source_sent        = cadence_sent(lead);
    source_settled     = settled;
    source_ns          = period_ns;
    source_filtered    = filtered;
    source_drops       = 0;
    source_locked_tick = locked_tick;
    source_locked_ns   = locked_ns;
    source_within      = settled;
    source_early_ns    = 1_000;
    source_guard       = 0;
  endfunction

  // Each source run has a single call of run_source, because Verilator
  // splits an initial process that grows too large and then loses the join
  // of its fork.
  task automatic run_source();
    longint period;
    longint tick;
    int     news;
    int     repeats;
    period = 64'd20_000 << 16;
    write_context(9, period, 0, source_guard);
    core_time_valid = 1'b1;
    flow_enable[9]  = 1'b1;
    tick = first_tick_after(longint'(core_time) + 20_000, 0, period) >>> 16;
    repeat (400) @(posedge clk);
    sent_9.delete();

    foreach (source_lead[k]) begin
      logic   skipped;
      logic   repeated;
      longint window;
      longint target_ns;
      skipped  = source_lead[k] == SKIPPED;
      repeated = k > 0 && source_sent[k] == source_sent[k-1];
      window   = skipped || source_lead[k] >= 0 ? 1_000 : 1_000 - longint'(source_lead[k]);
      if (!skipped) begin
        alloc_time[9]  = tick - 18_500;
        alloc_frame[9] = k;
        done_time[9]   = tick - longint'(source_lead[k]);
      end
      news    = requests_new[9];
      repeats = requests_repeat[9];
      accept_time_9 = -1;
      while (longint'(core_time) < tick + window) begin
        advance_time(250);
      end

      if (!skipped) begin
        longint offset;
        longint expected;
        expected = k == source_filtered && source_lead[k] < source_lead[k-1] ?
                   longint'(source_lead[k] - source_lead[k-1]) * 7 / 8 : 0;
        offset   = stamp_offset(stamp_9, done_time[9]);
        if (offset > expected + 1_000 || offset < expected - source_early_ns) begin
          $display("ERROR frame %0d stamped %0d ns from its completion", k, offset);
          errors++;
        end
        if (accept_time_9 < 0 || stamp_offset(stamp_9, accept_time_9) > 0) begin
          $display("ERROR frame %0d stamped %0d ns after its acceptance at %0d ns", k,
                   stamp_offset(stamp_9, accept_time_9), accept_time_9);
          errors++;
        end
      end
      if (source_sent[k] < 0 ? sent_9.size() != 0 : sent_9.size() != 1 || sent_9[0] != source_sent[k]) begin
        $display("ERROR tick %0d sent %0d frames, the first frame %0d, expected frame %0d", k, sent_9.size(),
                 sent_9.size() != 0 ? sent_9[0] : -1, source_sent[k]);
        errors++;
      end
      if (source_sent[k] < 0 && (requests_new[9] != news || requests_repeat[9] != repeats)) begin
        $display("ERROR tick %0d: %0d new, %0d repeat, expected none", k, requests_new[9] - news,
                 requests_repeat[9] - repeats);
        errors++;
      end else if (source_sent[k] >= 0 && (requests_new[9] - news != (repeated ? 0 : 1) ||
                                            requests_repeat[9] - repeats != (repeated ? 1 : 0))) begin
        $display("ERROR tick %0d: %0d new, %0d repeat", k, requests_new[9] - news, requests_repeat[9] - repeats);
        errors++;
      end
      sent_9.delete();

      target_ns = k == source_locked_tick ? source_locked_ns : source_ns;
      if ((k >= source_settled || k == source_locked_tick) && (seen_9 != u_tll.SEEN_LOCKED ||
          ((k >= source_within || k == source_locked_tick) &&
           (period_9 * 100 < target_ns * 99 || period_9 * 100 > target_ns * 101)))) begin
        $display("ERROR tick %0d: loop state %0d, period %0d ns", k, seen_9, period_9);
        errors++;
      end
      if ((k == source_settled - 1 || k == source_locked_tick - 1) && seen_9 == u_tll.SEEN_LOCKED) begin
        $display("ERROR tick %0d: loop locked a frame early", k);
        errors++;
      end
      tick += 20_000;
    end
    $display("%s: %0d new, %0d repeat, %0d dropped, period %0d ns", test, requests_new[9], requests_repeat[9],
             dropped[9], period_9);
    if (dropped[9] != source_drops) begin
      $display("ERROR %0d frames dropped, %0d expected", dropped[9], source_drops);
      errors++;
    end
  endtask

  // Sets up the source run of the given name, or returns 0 for another name.
  function automatic logic source_case(input string name);
    frame_list_t lead;
    case (name)
      // Frames complete 4 us before each tick. The source skips frame 4,
      // completes frame 6 300 ns late and skips frames 9 and 10. Frame 11
      // steps late and the loop locks again at frame 13.
      "skip": begin
        lead = '{4_000, 4_000, 4_000, 4_000, SKIPPED, 4_000, 3_700, 4_000, 4_000, SKIPPED, SKIPPED, 4_000, 4_000,
                 4_000};
        set_source(lead, 13, 20_000);
      end

      // Frame 5 completes 12 us (0.6 of a period) early. The two frames
      // after it step back to the period, and the loop locks on the fourth.
      "early": begin
        lead = '{4_000, 4_000, 4_000, 4_000, 4_000, 16_000, 4_000, 4_000, 4_000, 4_000, 4_000, 4_000, 4_000};
        set_source(lead, 9, 20_000);
      end

      // The source skips its second frame after the enable, so the first
      // period learned is 40 us and the loop locks at frame 5.
      "first": begin
        lead = '{4_000, SKIPPED, 4_000, 4_000, 4_000, 4_000, 4_000, 4_000, 4_000};
        set_source(lead, 5, 20_000);
      end

      // The source period changes from 20 us to 40 us after frame 5.
      "period": begin
        for (int k = 0; k < 22; k++) begin
          lead.push_back(k < 6 || k % 2 == 1 ? 4_000 : SKIPPED);
        end
        set_source(lead, 13, 40_000);
      end

      // The source skips frames 4, 6, 8 and 10, so the loop locks on 40 us
      // at frame 11, and then sends every frame again. Frame 12 has
      // e = -P / 2 and must step to the source period.
      "resume": begin
        for (int k = 0; k < 16; k++) begin
          lead.push_back(k == 4 || k == 6 || k == 8 || k == 10 ? SKIPPED : 4_000);
        end
        set_source(lead, 14, 20_000, -1, 11, 40_000);
      end

      // The same pattern from the enable: frames 2, 4 and 6 skipped, locked
      // on 40 us at frame 7, back on cadence at frame 8.
      "resume_first": begin
        for (int k = 0; k < 12; k++) begin
          lead.push_back(k == 2 || k == 4 || k == 6 ? SKIPPED : 4_000);
        end
        set_source(lead, 10, 20_000, -1, 7, 40_000);
      end

      // Frame 6 completes 4 us (0.2 of a period) early, inside the early
      // bound. It is filtered, stamped at its completion, and the loop stays
      // locked.
      "jitter": begin
        for (int k = 0; k < 12; k++) begin
          lead.push_back(k == 6 ? 8_000 : 4_000);
        end
        set_source(lead, 3, 20_000, 6);
      end

      // Frame 5 completes 10 us before its tick, 6 us early, and steps
      // early. Frames 6 and 7 step back to the cadence and must each be
      // stamped in time for their own tick.
      "early_cadence": begin
        for (int k = 0; k < 10; k++) begin
          lead.push_back(k == 5 ? 10_000 : 4_000);
        end
        set_source(lead, 9, 20_000);
      end

      // Frames complete 1.5 us before each tick. The source skips frame 4
      // and completes frame 5 1.5 us after its own tick, so tick 5 repeats
      // frame 3. At tick 6 frame 5 is the older READY frame and is dropped,
      // and frame 6 is sent.
      "late_after_skip": begin
        for (int k = 0; k < 12; k++) begin
          lead.push_back(k == 4 ? SKIPPED : k == 5 ? -1_500 : 1_500);
        end
        set_source(lead, 9, 20_000);
        source_sent  = '{0, 1, 2, 3, 3, 3, 6, 7, 8, 9, 10, 11};
        source_drops = 1;
      end

      // Frames complete 3 us before each tick, and frame 3, the frame that
      // locks, 1 us later. The loop must lock on the source period, so that
      // the stamps of the frames after it return to the cadence and each
      // frame leaves at its own tick.
      "lock_late": begin
        for (int k = 0; k < 18; k++) begin
          lead.push_back(k == 3 ? 2_000 : 3_000);
        end
        set_source(lead, 3, 20_000);
      end

      // Frames complete 2.5 us before each tick, and frame 2, the frame
      // that enters CONFIRMING, 1 us earlier.
      "confirm_early": begin
        for (int k = 0; k < 18; k++) begin
          lead.push_back(k == 2 ? 3_500 : 2_500);
        end
        set_source(lead, 3, 20_000);
      end

      // Two successive frames displaced before the lock. The loop locks on a
      // period longer than the source's, and the frames after them, on the
      // cadence, must each be stamped at or before their completion and
      // leave at their own tick. The locked periods and the frames from
      // which the loop stays locked with P within 1% of the source period
      // come from scripts/tll_cases.py. Frames complete 3 us before each
      // tick, frames 0 and 1 2.5 us and 1.3 us earlier; locked on 21.2 us at
      // frame 3, within 1% from frame 27 in the model and 28 here, where the
      // divisions round down.
      "two_early": begin
        for (int k = 0; k < 32; k++) begin
          lead.push_back(k == 0 ? 5_500 : k == 1 ? 4_300 : 3_000);
        end
        set_source(lead, 3, 20_000, -1, 3, 21_200);
        source_within   = 28;
        source_early_ns = 1_500;
      end

      // Frames complete 4 us before each tick, frame 3 4.32 us earlier,
      // which steps early, and frame 4 2.16 us earlier; locked on 22.16 us
      // at frame 6. The error of the frames after it grows until frame 10
      // steps early, and the loop locks again at frame 13 on the source
      // period.
      "step_two_early": begin
        for (int k = 0; k < 18; k++) begin
          lead.push_back(k == 3 ? 8_320 : k == 4 ? 6_160 : 4_000);
        end
        set_source(lead, 13, 20_000, -1, 6, 22_160);
        source_early_ns = 1_500;
      end

      // Frames complete 4 us before each tick, frames 2 and 3 1.2 us and
      // 2.4 us later; locked on 21.2 us at frame 3, within 1% from frame 26.
      "two_late": begin
        for (int k = 0; k < 30; k++) begin
          lead.push_back(k == 2 ? 2_800 : k == 3 ? 1_600 : 4_000);
        end
        set_source(lead, 3, 20_000, -1, 3, 21_200);
        source_within   = 26;
        source_early_ns = 1_500;
      end

      // Frames complete 2 us before each tick, frame 1 0.7 us later and
      // frame 2 0.7 us earlier; locked on 20.7 us at frame 3, within 1% from
      // frame 23.
      "late_then_early": begin
        for (int k = 0; k < 27; k++) begin
          lead.push_back(k == 1 ? 1_300 : k == 2 ? 2_700 : 2_000);
        end
        set_source(lead, 3, 20_000, -1, 3, 20_700);
        source_within   = 23;
        source_early_ns = 1_500;
      end

      // Guard band of 39 x 128 ns (4,992 ns), frames 4,892 ns before each
      // tick, so each frame misses its own tick by 100 ns and leaves at the
      // next. Frame 20 completes 200 ns earlier. Filtered with e < 0, it is
      // stamped at its completion and leaves at its own tick, so frame 19 is
      // never sent and tick 21 repeats frame 20. A guard band that keeps the
      // cadence clear of the tick less the guard by more than the early
      // displacement keeps every frame on one side.
      "guard_early": begin
        for (int k = 0; k < 26; k++) begin
          lead.push_back(k == 20 ? 5_092 : 4_892);
        end
        set_source(lead, 3, 20_000);
        source_guard = 39;
        source_sent.delete();
        for (int k = 0; k < 26; k++) begin
          source_sent.push_back(k == 0 ? -1 : k < 20 ? k - 1 : k == 20 ? 20 : k - 1);
        end
        source_drops = 1;
      end

      default: return 1'b0;
    endcase
    return 1'b1;
  endfunction

  // ==========================================================================
  // Errors on the step bounds
  // ==========================================================================

  // Reference loop of flow 9, with F and the stamp in 1/8 ns and P and e in
  // 1/32 ns. F is the loop's completion, and the stamp is F in every update
  // but the filter of an early frame (e < 0), which stamps the frame at its
  // completion. The states take the values of the unit's loop state.
  typedef enum int {
    LOOP_NONE        = 0,
    LOOP_ONE         = 1,
    LOOP_LOCKED      = 2,
    LOOP_PROVISIONAL = 3,
    LOOP_CONFIRMING  = 4
  } loop_state_t;

  typedef struct {
    loop_state_t state;
    longint      f;
    longint      p;
    longint      q;
    longint      stamp;
  } loop_model_t;

  loop_model_t model_9;
  longint      accept_time_9  = -1;
  int          bound_checks   = 0;
  int          bound_failures = 0;

  always @(posedge clk) begin
    if (!rst && cmp_valid && cmp_ready && cmp_flow == 5'd9) begin
      accept_time_9 = longint'(core_time);
    end
  end

  function automatic longint predicted(input loop_model_t m);
    return 4 * m.f + m.p;
  endfunction

  function automatic longint late_bound(input loop_model_t m);
    return m.state == LOOP_LOCKED ? m.p >>> 1 : m.p >>> 3;
  endfunction

  function automatic longint early_bound(input loop_model_t m);
    return m.state == LOOP_LOCKED ? m.p >>> 2 : m.p >>> 3;
  endfunction

  // Whole-ns station time of the last frame inside the late bound, plus
  // beyond ns
  function automatic longint late_time(input loop_model_t m, input int beyond);
    return ((predicted(m) + late_bound(m)) >>> 5) + longint'(beyond);
  endfunction

  // Whole-ns station time of the first frame inside the early bound, less
  // beyond ns
  function automatic longint early_time(input loop_model_t m, input int beyond);
    return ((predicted(m) - early_bound(m) + 31) >>> 5) - longint'(beyond);
  endfunction

  function automatic longint error_time(input loop_model_t m, input int error_ns);
    return (predicted(m) >>> 5) + longint'(error_ns);
  endfunction

  function automatic longint median(input longint a, input longint b, input longint c);
    longint low;
    longint high;
    low  = a < b ? a : b;
    high = a < b ? b : a;
    return c <= low ? low : c >= high ? high : c;
  endfunction

  // The gap of a frame in CONFIRMING against Q, within the bounds of P / 8
  function automatic logic agrees_with_q(input loop_model_t m, input longint s);
    longint gap;
    gap = 32 * s - 4 * m.f;
    return gap - m.q <= m.p >>> 3 && gap - m.q >= -(m.p >>> 3);
  endfunction

  // Whole-ns station time of the last frame whose gap lies inside Q + P / 8,
  // plus beyond ns
  function automatic longint q_late_time(input loop_model_t m, input int beyond);
    return ((4 * m.f + m.q + (m.p >>> 3)) >>> 5) + longint'(beyond);
  endfunction

  // Whole-ns station time of the first frame whose gap lies inside
  // Q - P / 8, less beyond ns
  function automatic longint q_early_time(input loop_model_t m, input int beyond);
    return ((4 * m.f + m.q - (m.p >>> 3) + 31) >>> 5) - longint'(beyond);
  endfunction

  // Kept out of line, because Verilator splits an initial process that grows
  // too large and then loses the join of its fork.
  function automatic loop_model_t loop_update(input loop_model_t m, input longint s, output string outcome);
    /* verilator no_inline_task */
    loop_model_t next;
    longint      e;
    next       = m;
    e          = 32 * s - predicted(m);
    // every update but the filter stamps the frame at its completion
    next.stamp = 8 * s;
    if (m.state == LOOP_NONE) begin
      next.f     = 8 * s;
      next.state = LOOP_ONE;
      outcome    = "taken";
    end else if (m.state == LOOP_ONE) begin
      next.p     = 32 * s - 4 * m.f;
      next.f     = 8 * s;
      next.state = LOOP_PROVISIONAL;
      outcome    = "taken";
    end else if (e <= late_bound(m) && e >= -early_bound(m) && m.state == LOOP_LOCKED) begin
      next.f     = (4 * m.f + m.p + (e >>> 3)) >>> 2;
      next.p     = m.p + (e >>> 5);
      next.stamp = e < 0 ? 8 * s : next.f;
      outcome    = "filtered";
    end else if (e <= late_bound(m) && e >= -early_bound(m) && m.state == LOOP_PROVISIONAL) begin
      next.q     = m.p;
      next.p     = 32 * s - 4 * m.f;
      next.f     = 8 * s;
      next.state = LOOP_CONFIRMING;
      outcome    = "agreed";
    end else if (e <= late_bound(m) && e >= -early_bound(m) && !agrees_with_q(m, s)) begin
      next.q     = m.p;
      next.p     = 32 * s - 4 * m.f;
      next.f     = 8 * s;
      outcome    = "agreed, apart from Q";
    end else if (e <= late_bound(m) && e >= -early_bound(m)) begin
      next.p     = median(m.q, m.p, 32 * s - 4 * m.f);
      next.f     = 8 * s;
      next.state = LOOP_LOCKED;
      outcome    = "agreed";
    end else if (m.state == LOOP_LOCKED && e > 0) begin
      next.f     = 8 * s;
      next.state = LOOP_PROVISIONAL;
      outcome    = "stepped, P kept";
    end else begin
      next.p     = 32 * s - 4 * m.f;
      next.f     = 8 * s;
      next.state = LOOP_PROVISIONAL;
      outcome    = "stepped";
    end
    return next;
  endfunction

  // Whole-ns station time reaches 1/32 ns beyond a bound with a rounded-off
  // fraction only after some filtered errors. This finds the first such
  // error, in whole ns, from a LOCKED loop with F and P in whole ns. The
  // bound is that of the given state, and outside LOCKED it is taken on the
  // filtered P as a late step keeps it, with F in whole ns.
  function automatic int tight_error(input loop_model_t m, input logic late, input loop_state_t state);
    for (int x = 1; x < 64; x++) begin
      loop_model_t next;
      string       outcome;
      longint      divisor;
      longint      beyond;
      next = loop_update(m, error_time(m, x), outcome);
      if (state != LOOP_LOCKED) begin
        next.state = state;
        next.f     = 0;
      end
      divisor = state != LOOP_LOCKED ? 8 : late ? 2 : 4;
      beyond  = late ? 32 * late_time(next, 1) - predicted(next) - late_bound(next)
                     : predicted(next) - 32 * early_time(next, 1) - early_bound(next);
      if (next.p % divisor != 0 && beyond == 1) begin
        return x;
      end
    end
    return 0;
  endfunction

  // The frame completes at station time s and is accepted at once. Its
  // stamp must be the model's F rounded up to a whole ns.
  task automatic bound_frame(input string name, input longint s, input loop_state_t state, input string outcome);
    loop_model_t next;
    loop_model_t entry;
    string       model_outcome;
    longint      e;
    longint      bound;
    longint      expected;
    logic        pass;

    e     = 32 * s - predicted(model_9);
    bound = e > 0 ? late_bound(model_9) : -early_bound(model_9);
    entry = model_9;
    next  = loop_update(model_9, s, model_outcome);
    if (model_9.state != state || model_outcome != outcome) begin
      $display("ERROR bound: %s is %s from %s in the model", name, model_outcome, model_9.state.name());
      errors++;
    end
    model_9  = next;
    expected = stamp_of(next);

    accept_time_9 = -1;
    alloc_time[9] = s - 2_000;
    done_time[9]  = s;
    while (longint'(core_time) < s) begin
      advance_time(s - longint'(core_time) < 1_000 ? s - longint'(core_time) : 1_000);
    end
    repeat (96) @(posedge clk);

    pass = !filling[9] && accept_time_9 == s && stamp_9 == expected && int'(seen_9) == int'(next.state);
    bound_checks++;
    if (!pass) begin
      bound_failures++;
      errors++;
    end
    if (state == LOOP_NONE || state == LOOP_ONE) begin
      $display("bound %s: %-44s %-20s stamp %0d, expected %0d, state %0d, %s", pass ? "pass" : "FAIL", name,
               outcome, stamp_9, expected, seen_9, next.state.name());
    end else if (state == LOOP_CONFIRMING) begin
      $display("bound %s: %-44s %-20s e %11.5f ns, bound %11.5f ns, gap - Q %11.5f ns, bound %10.5f ns, stamp %0d, expected %0d, state %0d, %s",
               pass ? "pass" : "FAIL", name, outcome, real'(e) / 32.0, real'(bound) / 32.0,
               real'(32 * s - 4 * entry.f - entry.q) / 32.0, real'(entry.p >>> 3) / 32.0,
               stamp_9, expected, seen_9, next.state.name());
    end else begin
      $display("bound %s: %-44s %-20s e %11.5f ns, bound %11.5f ns, stamp %0d, expected %0d, state %0d, %s",
               pass ? "pass" : "FAIL", name, outcome, real'(e) / 32.0, real'(bound) / 32.0, stamp_9, expected,
               seen_9, next.state.name());
    end
    if (accept_time_9 != s) begin
      $display("ERROR bound: frame completing at %0d ns accepted at %0d ns", s, accept_time_9);
      errors++;
    end
  endtask

  // Frames of the run, each placed by its anchor. START disables and enables
  // the flow, which returns the loop to NONE, and GAP places a frame a
  // number of ns after the previous one. Q_LATE and Q_EARLY place the gap on
  // the bounds of its agreement with Q.
  typedef enum int {ANCHOR_START, ANCHOR_GAP, ANCHOR_LATE, ANCHOR_EARLY, ANCHOR_ERROR, ANCHOR_Q_LATE,
                    ANCHOR_Q_EARLY} anchor_t;

  typedef struct {
    string       name;
    anchor_t     anchor;
    int          offset;
    loop_state_t state;
    string       outcome;
  } bound_step_t;

  bound_step_t bound_steps [$];

  function automatic void add_step(input string name, input anchor_t anchor, input int offset,
                                   input loop_state_t state = LOOP_NONE, input string outcome = "");
    bound_steps.push_back('{name, anchor, offset, state, outcome});
  endfunction

  // Two frames a gap apart leave F and P in whole ns, in PROVISIONAL.
  function automatic void add_start(input int gap);
    add_step("", ANCHOR_START, 0);
    add_step("first frame", ANCHOR_GAP, 5_000, LOOP_NONE, "taken");
    add_step("second frame", ANCHOR_GAP, gap, LOOP_ONE, "taken");
  endfunction

  // Two more frames on the same gap lock the loop with F and P in whole ns.
  function automatic void add_locked_start(input int gap);
    add_start(gap);
    add_step("PROVISIONAL, e = 0", ANCHOR_ERROR, 0, LOOP_PROVISIONAL, "agreed");
    add_step("CONFIRMING, e = 0", ANCHOR_ERROR, 0, LOOP_CONFIRMING, "agreed");
  endfunction

  int late_error;
  int early_error;
  int kept_late_error;
  int kept_early_error;

  // With a first gap of 20,480 ns, errors of exactly P / 8 in PROVISIONAL
  // and CONFIRMING leave P in whole ns with P / 8, P / 4 and P / 2 in whole
  // ns too, so whole-ns station time meets those bounds exactly.
  // The steps are listed in an initial process of their own. The main
  // process would otherwise grow so large that Verilator splits it and then
  // loses the join of its fork.
  initial begin
    int          gap;
    loop_model_t start;
    gap = 20_480;

    // Agreement at +P / 8 twice leaves the gap apart from Q, so the loop
    // confirms again. Then filtered at +P / 2.
    add_start(gap);
    add_step("PROVISIONAL, e = +P/8", ANCHOR_LATE, 0, LOOP_PROVISIONAL, "agreed");
    add_step("CONFIRMING, e = +P/8", ANCHOR_LATE, 0, LOOP_CONFIRMING, "agreed, apart from Q");
    add_step("CONFIRMING, e = 0", ANCHOR_ERROR, 0, LOOP_CONFIRMING, "agreed");
    add_step("LOCKED, e = +P/2", ANCHOR_LATE, 0, LOOP_LOCKED, "filtered");

    // agreement at +P / 8, then at -P / 8, which locks
    add_start(gap);
    add_step("PROVISIONAL, e = +P/8", ANCHOR_LATE, 0, LOOP_PROVISIONAL, "agreed");
    add_step("CONFIRMING, e = -P/8", ANCHOR_EARLY, 0, LOOP_CONFIRMING, "agreed");
    add_step("LOCKED, e = +P/2", ANCHOR_LATE, 0, LOOP_LOCKED, "filtered");

    // gap against Q on each side of each bound, with Q and P apart by P / 8
    add_start(gap);
    add_step("PROVISIONAL, e = +P/8", ANCHOR_LATE, 0, LOOP_PROVISIONAL, "agreed");
    add_step("CONFIRMING, gap = Q + P/8", ANCHOR_Q_LATE, 0, LOOP_CONFIRMING, "agreed");
    add_start(gap);
    add_step("PROVISIONAL, e = +P/8", ANCHOR_LATE, 0, LOOP_PROVISIONAL, "agreed");
    add_step("CONFIRMING, gap = Q + P/8 + 1 ns", ANCHOR_Q_LATE, 1, LOOP_CONFIRMING, "agreed, apart from Q");
    add_step("CONFIRMING, e = 0", ANCHOR_ERROR, 0, LOOP_CONFIRMING, "agreed");
    add_start(gap);
    add_step("PROVISIONAL, e = -P/8", ANCHOR_EARLY, 0, LOOP_PROVISIONAL, "agreed");
    add_step("CONFIRMING, gap = Q - P/8", ANCHOR_Q_EARLY, 0, LOOP_CONFIRMING, "agreed");
    add_start(gap);
    add_step("PROVISIONAL, e = -P/8", ANCHOR_EARLY, 0, LOOP_PROVISIONAL, "agreed");
    add_step("CONFIRMING, gap = Q - P/8 - 1 ns", ANCHOR_Q_EARLY, 1, LOOP_CONFIRMING, "agreed, apart from Q");
    add_step("CONFIRMING, e = 0", ANCHOR_ERROR, 0, LOOP_CONFIRMING, "agreed");

    // PROVISIONAL step beyond +P / 8
    add_start(gap);
    add_step("PROVISIONAL, e = +P/8 + 1 ns", ANCHOR_LATE, 1, LOOP_PROVISIONAL, "stepped");
    add_step("PROVISIONAL, small e on the new P", ANCHOR_ERROR, 8, LOOP_PROVISIONAL, "agreed");

    // CONFIRMING step beyond +P / 8
    add_start(gap);
    add_step("PROVISIONAL, e = 0", ANCHOR_ERROR, 0, LOOP_PROVISIONAL, "agreed");
    add_step("CONFIRMING, e = +P/8 + 1 ns", ANCHOR_LATE, 1, LOOP_CONFIRMING, "stepped");
    add_step("PROVISIONAL, small e on the new P", ANCHOR_ERROR, 8, LOOP_PROVISIONAL, "agreed");

    // Agreement at -P / 8 twice leaves the gap apart from Q, and the next
    // gap too, so the loop confirms twice more. Then filtered at -P / 4 and
    // below +P / 2.
    add_start(gap);
    add_step("PROVISIONAL, e = -P/8", ANCHOR_EARLY, 0, LOOP_PROVISIONAL, "agreed");
    add_step("CONFIRMING, e = -P/8", ANCHOR_EARLY, 0, LOOP_CONFIRMING, "agreed, apart from Q");
    add_step("CONFIRMING, e = 0", ANCHOR_ERROR, 0, LOOP_CONFIRMING, "agreed, apart from Q");
    add_step("CONFIRMING, e = 0", ANCHOR_ERROR, 0, LOOP_CONFIRMING, "agreed");
    add_step("LOCKED, e = -P/4", ANCHOR_EARLY, 0, LOOP_LOCKED, "filtered");
    add_step("LOCKED, e last ns below +P/2", ANCHOR_LATE, 0, LOOP_LOCKED, "filtered");

    // agreement at -P / 8, then at +P / 8, which locks
    add_start(gap);
    add_step("PROVISIONAL, e = -P/8", ANCHOR_EARLY, 0, LOOP_PROVISIONAL, "agreed");
    add_step("CONFIRMING, e = +P/8", ANCHOR_LATE, 0, LOOP_CONFIRMING, "agreed");
    add_step("LOCKED, e = -P/4", ANCHOR_EARLY, 0, LOOP_LOCKED, "filtered");
    add_step("LOCKED, e last ns below +P/2", ANCHOR_LATE, 0, LOOP_LOCKED, "filtered");

    // PROVISIONAL step beyond -P / 8
    add_start(gap);
    add_step("PROVISIONAL, e = -P/8 - 1 ns", ANCHOR_EARLY, 1, LOOP_PROVISIONAL, "stepped");
    add_step("PROVISIONAL, small e on the new P", ANCHOR_ERROR, 8, LOOP_PROVISIONAL, "agreed");

    // CONFIRMING step beyond -P / 8
    add_start(gap);
    add_step("PROVISIONAL, e = 0", ANCHOR_ERROR, 0, LOOP_PROVISIONAL, "agreed");
    add_step("CONFIRMING, e = -P/8 - 1 ns", ANCHOR_EARLY, 1, LOOP_CONFIRMING, "stepped");
    add_step("PROVISIONAL, small e on the new P", ANCHOR_ERROR, 8, LOOP_PROVISIONAL, "agreed");

    // LOCKED late step beyond +P / 2, then checks on the kept P
    add_locked_start(gap);
    add_step("LOCKED, e = +P/2 + 1 ns", ANCHOR_LATE, 1, LOOP_LOCKED, "stepped, P kept");
    add_step("PROVISIONAL, e = +P/8 + 1 ns on kept P", ANCHOR_LATE, 1, LOOP_PROVISIONAL, "stepped");
    add_step("PROVISIONAL, small e on the new P", ANCHOR_ERROR, 8, LOOP_PROVISIONAL, "agreed");
    add_locked_start(gap);
    add_step("LOCKED, e = +P/2 + 1 ns", ANCHOR_LATE, 1, LOOP_LOCKED, "stepped, P kept");
    add_step("PROVISIONAL, e = +P/8 on kept P", ANCHOR_LATE, 0, LOOP_PROVISIONAL, "agreed");
    add_step("CONFIRMING, e = 0", ANCHOR_ERROR, 0, LOOP_CONFIRMING, "agreed");

    // LOCKED early step beyond -P / 4
    add_locked_start(gap);
    add_step("LOCKED, e = -P/4 - 1 ns", ANCHOR_EARLY, 1, LOOP_LOCKED, "stepped");
    add_step("PROVISIONAL, small e on the new P", ANCHOR_ERROR, 8, LOOP_PROVISIONAL, "agreed");

    // fractional bounds, each side of each bound
    start.state      = LOOP_LOCKED;
    start.f          = 0;
    start.p          = 32 * longint'(gap);
    late_error       = tight_error(start, 1'b1, LOOP_LOCKED);
    early_error      = tight_error(start, 1'b0, LOOP_LOCKED);
    kept_late_error  = tight_error(start, 1'b1, LOOP_PROVISIONAL);
    kept_early_error = tight_error(start, 1'b0, LOOP_PROVISIONAL);
    add_locked_start(gap);
    add_step($sformatf("LOCKED, e = +%0d ns", late_error), ANCHOR_ERROR, late_error, LOOP_LOCKED, "filtered");
    add_step("LOCKED, e last ns below +P/2", ANCHOR_LATE, 0, LOOP_LOCKED, "filtered");
    add_locked_start(gap);
    add_step($sformatf("LOCKED, e = +%0d ns", late_error), ANCHOR_ERROR, late_error, LOOP_LOCKED, "filtered");
    add_step("LOCKED, e first ns above +P/2", ANCHOR_LATE, 1, LOOP_LOCKED, "stepped, P kept");
    add_step("PROVISIONAL, e first ns above +P/8 on kept P", ANCHOR_LATE, 1, LOOP_PROVISIONAL, "stepped");
    add_locked_start(gap);
    add_step($sformatf("LOCKED, e = +%0d ns", early_error), ANCHOR_ERROR, early_error, LOOP_LOCKED, "filtered");
    add_step("LOCKED, e last ns above -P/4", ANCHOR_EARLY, 0, LOOP_LOCKED, "filtered");
    add_locked_start(gap);
    add_step($sformatf("LOCKED, e = +%0d ns", early_error), ANCHOR_ERROR, early_error, LOOP_LOCKED, "filtered");
    add_step("LOCKED, e first ns below -P/4", ANCHOR_EARLY, 1, LOOP_LOCKED, "stepped");
    add_step("PROVISIONAL, small e on the new P", ANCHOR_ERROR, 8, LOOP_PROVISIONAL, "agreed");
    add_locked_start(gap);
    add_step($sformatf("LOCKED, e = +%0d ns", kept_late_error), ANCHOR_ERROR, kept_late_error, LOOP_LOCKED,
             "filtered");
    add_step("LOCKED, e first ns above +P/2", ANCHOR_LATE, 1, LOOP_LOCKED, "stepped, P kept");
    add_step("PROVISIONAL, e last ns below +P/8 on kept P", ANCHOR_LATE, 0, LOOP_PROVISIONAL, "agreed");
    add_step("CONFIRMING, gap last ns below kept Q + P/8", ANCHOR_Q_LATE, 0, LOOP_CONFIRMING, "agreed");
    add_locked_start(gap);
    add_step($sformatf("LOCKED, e = +%0d ns", kept_late_error), ANCHOR_ERROR, kept_late_error, LOOP_LOCKED,
             "filtered");
    add_step("LOCKED, e first ns above +P/2", ANCHOR_LATE, 1, LOOP_LOCKED, "stepped, P kept");
    add_step("PROVISIONAL, e last ns below +P/8 on kept P", ANCHOR_LATE, 0, LOOP_PROVISIONAL, "agreed");
    add_step("CONFIRMING, gap first ns above kept Q + P/8", ANCHOR_Q_LATE, 1, LOOP_CONFIRMING,
             "agreed, apart from Q");
    add_locked_start(gap);
    add_step($sformatf("LOCKED, e = +%0d ns", kept_late_error), ANCHOR_ERROR, kept_late_error, LOOP_LOCKED,
             "filtered");
    add_step("LOCKED, e first ns above +P/2", ANCHOR_LATE, 1, LOOP_LOCKED, "stepped, P kept");
    add_step("PROVISIONAL, e first ns above +P/8 on kept P", ANCHOR_LATE, 1, LOOP_PROVISIONAL, "stepped");
    add_locked_start(gap);
    add_step($sformatf("LOCKED, e = +%0d ns", kept_early_error), ANCHOR_ERROR, kept_early_error, LOOP_LOCKED,
             "filtered");
    add_step("LOCKED, e first ns above +P/2", ANCHOR_LATE, 1, LOOP_LOCKED, "stepped, P kept");
    add_step("PROVISIONAL, e last ns above -P/8 on kept P", ANCHOR_EARLY, 0, LOOP_PROVISIONAL, "agreed");
    add_step("CONFIRMING, gap last ns above kept Q - P/8", ANCHOR_Q_EARLY, 0, LOOP_CONFIRMING, "agreed");
    add_locked_start(gap);
    add_step($sformatf("LOCKED, e = +%0d ns", kept_early_error), ANCHOR_ERROR, kept_early_error, LOOP_LOCKED,
             "filtered");
    add_step("LOCKED, e first ns above +P/2", ANCHOR_LATE, 1, LOOP_LOCKED, "stepped, P kept");
    add_step("PROVISIONAL, e last ns above -P/8 on kept P", ANCHOR_EARLY, 0, LOOP_PROVISIONAL, "agreed");
    add_step("CONFIRMING, gap first ns below kept Q - P/8", ANCHOR_Q_EARLY, 1, LOOP_CONFIRMING,
             "agreed, apart from Q");
    add_locked_start(gap);
    add_step($sformatf("LOCKED, e = +%0d ns", kept_early_error), ANCHOR_ERROR, kept_early_error, LOOP_LOCKED,
             "filtered");
    add_step("LOCKED, e first ns above +P/2", ANCHOR_LATE, 1, LOOP_LOCKED, "stepped, P kept");
    add_step("PROVISIONAL, e first ns below -P/8 on kept P", ANCHOR_EARLY, 1, LOOP_PROVISIONAL, "stepped");
  end

  task automatic run_bound();
    longint s;
    $display("bound: filtered errors of %0d ns and %0d ns lead to fractional bounds in LOCKED", late_error,
             early_error);
    $display("bound: filtered errors of %0d ns and %0d ns lead to fractional bounds on a kept P", kept_late_error,
             kept_early_error);
    if (late_error == 0 || early_error == 0 || kept_late_error == 0 || kept_early_error == 0) begin
      $display("ERROR bound: no error found for a fractional bound");
      errors++;
    end

    write_context(9, 64'd10_000 << 16, 0, 0);
    core_time_valid = 1'b1;
    s = longint'(core_time);
    foreach (bound_steps[i]) begin
      case (bound_steps[i].anchor)
        ANCHOR_START: begin
          flow_enable[9] = 1'b0;
          repeat (40) @(posedge clk);
          flow_enable[9] = 1'b1;
          repeat (100) @(posedge clk);
          model_9.state = LOOP_NONE;
          s = longint'(core_time);
        end
        ANCHOR_GAP:   s = s + longint'(bound_steps[i].offset);
        ANCHOR_LATE:  s = late_time(model_9, bound_steps[i].offset);
        ANCHOR_EARLY: s = early_time(model_9, bound_steps[i].offset);
        ANCHOR_Q_LATE: s = q_late_time(model_9, bound_steps[i].offset);
        ANCHOR_Q_EARLY: s = q_early_time(model_9, bound_steps[i].offset);
        default:      s = error_time(model_9, bound_steps[i].offset);
      endcase
      if (bound_steps[i].anchor != ANCHOR_START) begin
        bound_frame(bound_steps[i].name, s, bound_steps[i].state, bound_steps[i].outcome);
      end
    end
    $display("bound: %0d checks, %0d failed", bound_checks, bound_failures);
  endtask

  // ==========================================================================
  // Rounding of the filter
  // ==========================================================================

  typedef enum int {ROUND_SPEC, ROUND_E8_ZERO, ROUND_E32_ZERO, ROUND_F_UP} rounding_t;

  localparam int ROUND_RANGE = 8;
  localparam int ROUND_DEPTH = 4;
  localparam int ROUND_START = 4;

  // Loops with a wrong rounding, by rounding
  string       rounding_names [4] = '{"specified", "e/8 toward zero", "e/32 toward zero", "F rounded up"};
  loop_model_t round_models   [4];
  int          round_told     [4] = '{default: 0};
  int          round_checks   = 0;
  int          round_failures = 0;

  function automatic longint stamp_of(input loop_model_t m);
    return ((m.stamp + 7) >>> 3) % 64'd4294967296;
  endfunction

  // Reference loop with one rounding of the filter changed. This function
  // and round_search are kept out of line, because Verilator splits an
  // initial process that grows too large and then loses the join of its
  // fork.
  function automatic loop_model_t rounded_update(input loop_model_t m, input longint s, input rounding_t rounding);
    /* verilator no_inline_task */
    loop_model_t next;
    string       outcome;
    longint      e;
    longint      e8;
    longint      e32;
    longint      sum;
    next = loop_update(m, s, outcome);
    if (outcome != "filtered") begin
      return next;
    end
    e   = 32 * s - predicted(m);
    e8  = e >>> 3;
    e32 = e >>> 5;
    if (rounding == ROUND_E8_ZERO && e < 0 && e % 8 != 0) begin
      e8++;
    end
    if (rounding == ROUND_E32_ZERO && e < 0 && e % 32 != 0) begin
      e32++;
    end
    sum    = predicted(m) + e8;
    next.f     = rounding == ROUND_F_UP ? (sum + 3) >>> 2 : sum >>> 2;
    next.p     = m.p + e32;
    next.stamp = e < 0 ? 8 * s : next.f;
    return next;
  endfunction

  // Finds errors in whole ns from the rounded-down prediction, at most
  // ROUND_DEPTH frames, all filtered. The loop with the wrong rounding
  // stays equal to the specified one until the frame where the wrong
  // rounding acts, whose error has the given sign, and the stamp of the
  // last frame then differs. With a positive sign that is the last frame.
  // A frame with e < 0 is stamped at its completion whatever the rounding,
  // so with a negative sign the rounding acts at the frame before the last,
  // leaving F or P apart with equal stamps, and the last frame's stamp
  // differs through its prediction. A wrong e / 32 reaches the stamp only
  // through the next prediction, so with a positive sign that loop may
  // differ in P alone before the last frame.
  function automatic logic round_search(input loop_model_t start, input rounding_t rounding, input int sign,
                                        output int found [$]);
    /* verilator no_inline_task */
    int span;
    int count;
    span  = 2 * ROUND_RANGE + 1;
    count = 1;
    for (int depth = 1; depth <= ROUND_DEPTH; depth++) begin
      count *= span;
      for (int n = 0; n < count; n++) begin
        loop_model_t right;
        loop_model_t wrong;
        int          code;
        logic        good;
        right = start;
        wrong = start;
        code  = n;
        good  = 1'b1;
        found.delete();
        if (sign < 0 && depth < 2) begin
          good = 1'b0;
        end
        for (int k = 0; k < depth && good; k++) begin
          int     x;
          longint s;
          longint e;
          string  outcome;
          x     = code % span - ROUND_RANGE;
          code /= span;
          s     = error_time(right, x);
          e     = 32 * s - predicted(right);
          wrong = rounded_update(wrong, s, rounding);
          right = loop_update(right, s, outcome);
          found.push_back(x);
          if (outcome != "filtered") begin
            good = 1'b0;
          end else if (sign < 0 && k == depth - 2) begin
            good = e < 0 && stamp_of(right) == stamp_of(wrong) && (right.f != wrong.f || right.p != wrong.p);
          end else if (k < depth - 1) begin
            good = right.f == wrong.f && (right.p == wrong.p || (rounding == ROUND_E32_ZERO && k == depth - 2));
          end else begin
            good = stamp_of(right) != stamp_of(wrong) && (sign < 0 || e > 0);
          end
        end
        if (good) begin
          return 1'b1;
        end
      end
    end
    found.delete();
    return 1'b0;
  endfunction

  // The frame completes at station time s and is accepted at once. Its
  // stamp must be the specified loop's F rounded up to a whole ns.
  task automatic round_frame(input string name, input longint s, input rounding_t target);
    string  outcome;
    longint e;
    longint expected;
    longint wrong [4];
    logic   pass;

    e        = 32 * s - predicted(model_9);
    model_9  = loop_update(model_9, s, outcome);
    expected = stamp_of(model_9);
    for (int r = 1; r < 4; r++) begin
      round_models[r] = rounded_update(round_models[r], s, rounding_t'(r));
      wrong[r]        = stamp_of(round_models[r]);
      if (wrong[r] != expected) begin
        round_told[r]++;
      end
    end
    if (target != ROUND_SPEC && wrong[target] == expected) begin
      $display("ERROR round: %s gives the specified stamp", rounding_names[target]);
      errors++;
    end

    accept_time_9 = -1;
    alloc_time[9] = s - 2_000;
    done_time[9]  = s;
    while (longint'(core_time) < s) begin
      advance_time(s - longint'(core_time) < 1_000 ? s - longint'(core_time) : 1_000);
    end
    repeat (96) @(posedge clk);

    pass = !filling[9] && accept_time_9 == s && stamp_9 == expected;
    round_checks++;
    if (!pass) begin
      round_failures++;
      errors++;
    end
    if (outcome == "filtered") begin
      $display("round %s: %-34s e %10.5f ns, stamp %0d, expected %0d, e/8 %0d, e/32 %0d, F up %0d",
               pass ? "pass" : "FAIL", name, real'(e) / 32.0, stamp_9, expected, wrong[ROUND_E8_ZERO],
               wrong[ROUND_E32_ZERO], wrong[ROUND_F_UP]);
    end else begin
      $display("round %s: %-34s %-16s stamp %0d, expected %0d", pass ? "pass" : "FAIL", name, outcome, stamp_9,
               expected);
    end
    if (accept_time_9 != s) begin
      $display("ERROR round: frame completing at %0d ns accepted at %0d ns", s, accept_time_9);
      errors++;
    end
  endtask

  // Each case locks the loop afresh with four frames 20,480 ns apart, then
  // places the frames that round_search finds for it.
  task automatic round_case(input rounding_t rounding, input int sign);
    string       name;
    loop_model_t model;
    string       outcome;
    int          steps [$];
    longint      times [$];

    name        = $sformatf("%s, e %s 0", rounding_names[rounding], sign > 0 ? ">" : "<");
    model.state = LOOP_NONE;
    for (int k = 0; k < ROUND_START; k++) begin
      times.push_back(longint'(core_time) + 5_000 + 20_480 * longint'(k));
      model = loop_update(model, times[k], outcome);
    end
    if (!round_search(model, rounding, sign, steps)) begin
      $display("ERROR round: no frames found for %s", name);
      errors++;
    end
    foreach (steps[k]) begin
      times.push_back(error_time(model, steps[k]));
      model = loop_update(model, times[k+ROUND_START], outcome);
    end

    flow_enable[9] = 1'b0;
    repeat (40) @(posedge clk);
    flow_enable[9] = 1'b1;
    repeat (100) @(posedge clk);
    model_9.state = LOOP_NONE;
    for (int r = 1; r < 4; r++) begin
      round_models[r].state = LOOP_NONE;
    end
    foreach (times[k]) begin
      round_frame($sformatf("%s, frame %0d", name, k + 1), times[k],
                  k == times.size() - 1 && k >= ROUND_START ? rounding : ROUND_SPEC);
    end
  endtask

  // A wrong e / 8 or e / 32 differs from the specified one only for a
  // negative e, and a wrong e / 32 shows in the frame after it, whose
  // error has either sign. With a negative sign the wrong rounding acts at
  // a frame with e < 0, stamped at its completion, and shows at the next.
  rounding_t round_roundings [5] = '{ROUND_F_UP, ROUND_F_UP, ROUND_E8_ZERO, ROUND_E32_ZERO, ROUND_E32_ZERO};
  int        round_signs     [5] = '{1, -1, -1, 1, -1};

  task automatic run_round();
    write_context(9, 64'd10_000 << 16, 0, 0);
    core_time_valid = 1'b1;
    foreach (round_roundings[i]) begin
      round_case(round_roundings[i], round_signs[i]);
    end
    $display("round: %0d checks, %0d failed, stamps told apart from e/8 %0d, e/32 %0d, F up %0d times",
             round_checks, round_failures, round_told[ROUND_E8_ZERO], round_told[ROUND_E32_ZERO],
             round_told[ROUND_F_UP]);
  endtask

  // ==========================================================================
  // Displaced frame up to the lock
  // ==========================================================================

  localparam longint DISPLACED_PERIOD = 20_000;
  localparam int     DISPLACED_FRAMES = 24;

  // Frame and displacement in ns: P / 9 either way at each frame, and the
  // largest displacements that let the loop lock without a step, rounded
  // toward zero. These are P / 9 and -P / 7 at frame 0, P / 15 and -P / 17 at
  // frames 1 and 2, and P / 8 either way at frame 3, the frame that locks.
  int displaced_frame [15] = '{0, 0, 0, 1, 1, 1, 1, 2, 2, 2, 2, 3, 3, 3, 3};
  int displacement    [15] = '{2_222, -2_222, -2_857, 2_222, -2_222, 1_333, -1_176, 2_222, -2_222, 1_333, -1_176,
                               2_222, -2_222, 2_500, -2_500};
  int displaced_checks   = 0;
  int displaced_failures = 0;

  // Frames 20 us apart, frame index displaced by d ns. The loop must lock on
  // exactly 20 us. Every stamp must match the reference loop, and the stamps
  // after the displaced frame may lie at most 7 d / 8 after their completion
  // and 0.37 d the other way, each plus the 1 ns of the stamp's rounding.
  task automatic displaced_case(input int index, input int d);
    longint start;
    logic   locked;
    locked = 1'b0;
    flow_enable[9] = 1'b0;
    repeat (40) @(posedge clk);
    flow_enable[9] = 1'b1;
    repeat (100) @(posedge clk);
    model_9.state = LOOP_NONE;
    start = longint'(core_time) + 5_000;

    for (int k = 0; k < DISPLACED_FRAMES; k++) begin
      longint s;
      longint offset;
      longint along;
      string  outcome;
      logic   pass;
      s       = start + DISPLACED_PERIOD * longint'(k) + (k == index ? longint'(d) : 0);
      model_9 = loop_update(model_9, s, outcome);

      accept_time_9 = -1;
      alloc_time[9] = s - 2_000;
      done_time[9]  = s;
      while (longint'(core_time) < s) begin
        advance_time(s - longint'(core_time) < 1_000 ? s - longint'(core_time) : 1_000);
      end
      repeat (96) @(posedge clk);

      offset = stamp_offset(stamp_9, s);
      along  = d > 0 ? offset : -offset;
      pass   = !filling[9] && accept_time_9 == s && stamp_9 == stamp_of(model_9) &&
               int'(seen_9) == int'(model_9.state);
      if (k > index && (8 * along > 7 * (d > 0 ? d : -d) + 8 || 100 * -along > 37 * (d > 0 ? d : -d) + 100)) begin
        pass = 1'b0;
      end
      if (!locked && model_9.state == LOOP_LOCKED) begin
        locked = 1'b1;
        if (model_9.p != 32 * DISPLACED_PERIOD || period_fine_9 != model_9.p) begin
          $display("ERROR displaced: frame %0d displaced by %0d ns, locked at frame %0d on %0.5f ns, model %0.5f ns",
                   index, d, k, real'(period_fine_9) / 32.0, real'(model_9.p) / 32.0);
          pass = 1'b0;
        end
      end
      displaced_checks++;
      if (!pass) begin
        displaced_failures++;
        errors++;
        $display("ERROR displaced: frame %0d displaced by %0d ns, frame %0d stamped %0d ns from completion, expected %0d ns, state %0d, model %s",
                 index, d, k, offset, stamp_offset(stamp_of(model_9), s), seen_9, model_9.state.name());
      end
    end
    if (!locked) begin
      $display("ERROR displaced: frame %0d displaced by %0d ns, no lock in %0d frames", index, d, DISPLACED_FRAMES);
      errors++;
    end
  endtask

  task automatic run_displaced();
    write_context(9, DISPLACED_PERIOD << 16, 0, 0);
    core_time_valid = 1'b1;
    foreach (displaced_frame[i]) begin
      displaced_case(displaced_frame[i], displacement[i]);
    end
    $display("displaced: %0d checks, %0d failed", displaced_checks, displaced_failures);
  endtask

  // ==========================================================================
  // Early step followed by a displaced frame
  // ==========================================================================

  localparam int STEPPED_FRAMES = 19;
  localparam int STEPPED_LEAD   = 2_000;

  // Lead of each frame over its tick in ns. Frame 8 completes 6 us (0.3 P)
  // early and steps early, and frame 9 completes 1,480 ns (0.074 P) early,
  // inside the bound of the next check. The gaps of frames 9 and 10 then
  // both lie above P on the same side, so a lock on the median of the last
  // three gaps takes 21,480 ns and stamps the frames after it up to 4.4 us
  // late, after their ticks.
  function automatic int stepped_lead(input int k);
    return k == 8 ? STEPPED_LEAD + 6_000 : k == 9 ? STEPPED_LEAD + 1_480 : STEPPED_LEAD;
  endfunction

  // Flow 9 ticks every 20 us with no guard band, and frame k completes
  // stepped_lead(k) ns before tick k. The loop must lock on exactly 20 us,
  // at the start and again after frame 9. Every frame must be stamped at its
  // completion and as the reference loop stamps it, in the reference loop's
  // state, and tick k must send frame k.
  task automatic run_step_then_displaced();
    longint      period;
    longint      tick;
    loop_state_t previous;
    logic [2:0]  unit_previous;
    int          relocked;
    int          checks;
    int          failures;
    period   = 64'd20_000 << 16;
    relocked = -1;
    checks   = 0;
    failures = 0;
    write_context(9, period, 0, 0);
    core_time_valid = 1'b1;
    flow_enable[9]  = 1'b1;
    model_9.state   = LOOP_NONE;
    tick = first_tick_after(longint'(core_time) + 20_000, 0, period) >>> 16;
    repeat (400) @(posedge clk);
    sent_9.delete();

    for (int k = 0; k < STEPPED_FRAMES; k++) begin
      longint s;
      longint offset;
      string  outcome;
      int     news;
      logic   pass;
      s       = tick - longint'(stepped_lead(k));
      previous      = model_9.state;
      unit_previous = seen_9;
      model_9 = loop_update(model_9, s, outcome);

      // completion
      accept_time_9  = -1;
      alloc_time[9]  = tick - 18_500;
      alloc_frame[9] = k;
      done_time[9]   = s;
      news           = requests_new[9];
      while (longint'(core_time) < s) begin
        advance_time(s - longint'(core_time) < 1_000 ? s - longint'(core_time) : 1_000);
      end
      repeat (96) @(posedge clk);

      offset = stamp_offset(stamp_9, s);
      pass   = !filling[9] && accept_time_9 == s && offset == 0 && stamp_9 == stamp_of(model_9) &&
               int'(seen_9) == int'(model_9.state);
      if (!pass) begin
        $display("ERROR step_then_displaced: frame %0d %s, stamped %0d ns from completion, model %0d ns, state %0d, model %s",
                 k, outcome, offset, stamp_offset(stamp_of(model_9), s), seen_9, model_9.state.name());
      end
      if (previous != LOOP_LOCKED && model_9.state == LOOP_LOCKED) begin
        if (k > 9) begin
          relocked = k;
        end
        if (model_9.p != 32 * 64'd20_000) begin
          $display("ERROR step_then_displaced: reference loop locked at frame %0d on %0.5f ns", k,
                   real'(model_9.p) / 32.0);
          pass = 1'b0;
        end
      end
      if (unit_previous != u_tll.SEEN_LOCKED && seen_9 == u_tll.SEEN_LOCKED) begin
        $display("step_then_displaced: locked at frame %0d on %0.5f ns", k, real'(period_fine_9) / 32.0);
        if (period_fine_9 != 32 * 64'd20_000) begin
          $display("ERROR step_then_displaced: lock at frame %0d on %0.5f ns, not on the source period", k,
                   real'(period_fine_9) / 32.0);
          pass = 1'b0;
        end
      end

      // tick
      while (longint'(core_time) < tick + 1_000) begin
        advance_time(tick + 1_000 - longint'(core_time) < 1_000 ? tick + 1_000 - longint'(core_time) : 1_000);
      end
      if (sent_9.size() != 1 || sent_9[0] != k || requests_new[9] - news != 1) begin
        $display("ERROR step_then_displaced: tick %0d sent %0d frames, the first frame %0d, %0d new, expected frame %0d",
                 k, sent_9.size(), sent_9.size() != 0 ? sent_9[0] : -1, requests_new[9] - news, k);
        pass = 1'b0;
      end
      sent_9.delete();

      checks++;
      if (!pass) begin
        failures++;
        errors++;
      end
      tick += 20_000;
    end
    if (relocked < 0) begin
      $display("ERROR step_then_displaced: no lock after frame 9 in %0d frames", STEPPED_FRAMES);
      errors++;
    end
    $display("step_then_displaced: %0d checks, %0d failed, %0d new, %0d repeat, %0d dropped", checks, failures,
             requests_new[9], requests_repeat[9], dropped[9]);
  endtask

endmodule
