// ============================================================================
// fsync_sched.sv
// Tick evaluator, frame choice and send queue
// ============================================================================

module fsync_sched #(
  parameter int NUM_FLOWS  = 32,
  parameter int STAMP_BITS = 32
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,

  // context write port, cfg clock
  input  logic                      cfg_clk,
  input  logic                      cfg_rst,
  input  logic                      ctx_wen,
  input  logic [4:0]                ctx_waddr,
  input  logic [91:0]               ctx_wdata,
  // Every write sets one whole word, so one mask bit a word is read.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [91:0]               ctx_wmask,
  /* verilator lint_on UNUSEDSIGNAL */

  // settings and station time
  input  logic [31:0]               cr_flow_enable,
  input  logic [63:0]               core_time,
  input  logic                      core_time_valid,

  // slot table view and tick request
  output logic                      tk_view_valid,
  output logic [4:0]                tk_view_flow,
  input  logic [11:0]               tk_view_state,
  input  logic [7:0]                tk_view_rank,
  input  logic [1:0]                tk_view_send,
  input  logic                      tk_view_last_valid,
  input  logic [1:0]                tk_view_last_slot,
  output logic                      tk_req_valid,
  output logic [4:0]                tk_req_flow,
  output logic [1:0]                tk_req_kind,
  output logic [1:0]                tk_req_slot,
  output logic [3:0]                tk_req_drop,

  // eligibility stamps
  output logic [4:0]                tll_view_flow,
  input  logic [STAMP_BITS-1:0]     tll_elig_stamp,
  input  logic [3:0]                tll_stamp_valid,
  input  logic [3:0]                tll_elig_sticky,
  output logic                      elig_set_valid,
  output logic [4:0]                elig_set_flow,
  output logic [3:0]                elig_set_mask,

  // tick read of slice 0
  output logic                      idx_tk_claim,
  output logic                      idx_tk_valid,
  output logic [10:0]               idx_tk_row,

  // send queue and hints to the reader
  output logic                      sq_valid,
  output logic [4:0]                sq_flow,
  input  logic                      sq_pop,
  output logic                      tkr_valid,
  output logic [4:0]                tkr_flow,
  output logic [1:0]                tkr_slot,

  // events
  output logic                      ev_tick_late,
  output logic                      ev_repeat
);

  import fsync_pkg::*;

  // Next tick times hold 34 integer bits of a nanosecond, modulo 2^34 ns.
  // Every compare with station time is then exact while the two lie within
  // 8.5 s, which the time jump check below keeps true.
  localparam int NT_BITS = 50;

  // ==========================================================================
  // Flow context macros
  // ==========================================================================

  // Every context write changes one register word. Only that word, its
  // place and the row are registered on cfg_clk beside the macros, and the
  // data and masks are placed from them.
  logic        ctx_wen_q;
  logic [4:0]  ctx_waddr_q;
  logic [1:0]  ctx_wsel_q;
  logic [31:0] ctx_word_q;
  logic [1:0]  ctx_wsel;
  logic [31:0] ctx_word;
  logic        ctx_a_wen;
  logic        ctx_b_wen;
  logic [45:0] ctx_a_wdata;
  logic [45:0] ctx_b_wdata;
  logic [45:0] ctx_a_wmask;
  logic [45:0] ctx_b_wmask;

  always_comb begin
    if (ctx_wmask[0]) begin
      ctx_wsel = 2'd0;
      ctx_word = ctx_wdata[31:0];
    end else if (ctx_wmask[32]) begin
      ctx_wsel = 2'd1;
      ctx_word = 32'(ctx_wdata[45:32]);
    end else if (ctx_wmask[46]) begin
      ctx_wsel = 2'd2;
      ctx_word = 32'(ctx_wdata[75:46]);
    end else begin
      ctx_wsel = 2'd3;
      ctx_word = 32'(ctx_wdata[91:76]);
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      ctx_wen_q <= 1'b0;
    end else begin
      ctx_wen_q <= ctx_wen;
    end
  end

  always_ff @(posedge cfg_clk) begin
    ctx_waddr_q <= ctx_waddr;
    ctx_wsel_q  <= ctx_wsel;
    ctx_word_q  <= ctx_word;
  end

  assign ctx_a_wen   = ctx_wen_q && !ctx_wsel_q[1];
  assign ctx_b_wen   = ctx_wen_q && ctx_wsel_q[1];
  assign ctx_a_wdata = {ctx_word_q[13:0], ctx_word_q};
  assign ctx_b_wdata = {ctx_word_q[15:0], ctx_word_q[29:0]};
  assign ctx_a_wmask = ctx_wsel_q[0] ? {{14{1'b1}}, 32'd0} : {14'd0, {32{1'b1}}};
  assign ctx_b_wmask = ctx_wsel_q[0] ? {{16{1'b1}}, 30'd0} : {16'd0, {30{1'b1}}};

  logic        ctx_ren;
  logic [4:0]  ctx_raddr;
  logic [45:0] ctx_a_rdata;
  logic [45:0] ctx_b_rdata;

  fsync_rf_32x46 u_ctx_a (
    .wclk  (cfg_clk),
    .wen   (ctx_a_wen),
    .waddr (ctx_waddr_q),
    .wdata (ctx_a_wdata),
    .wmask (ctx_a_wmask),
    .rclk  (clk),
    .ren   (ctx_ren),
    .raddr (ctx_raddr),
    .rdata (ctx_a_rdata)
  );

  fsync_rf_32x46 u_ctx_b (
    .wclk  (cfg_clk),
    .wen   (ctx_b_wen),
    .waddr (ctx_waddr_q),
    .wdata (ctx_b_wdata),
    .wmask (ctx_b_wmask),
    .rclk  (clk),
    .ren   (ctx_ren),
    .raddr (ctx_raddr),
    .rdata (ctx_b_rdata)
  );

  // ==========================================================================
  // Station time jumps
  // ==========================================================================

  // A step that moves time bits [63:31] by anything but 0 or +1 could alias
  // in the 34-bit tick times, so it realigns every flow. The +1 test looks
  // at the changed bits instead of summing: they must be a run from bit 0,
  // with the old time holding ones below the top of the run and a zero at it.
  logic [63:31] time_high;
  logic [32:0]  time_change;
  logic [32:0]  time_rule;
  logic         time_plus_one;
  logic         time_step;
  logic         time_jump;

  assign time_change = core_time[63:31] ^ time_high;

  always_comb begin
    for (int i = 0; i < 33; i++) begin
      if (i == 32) begin
        time_rule[i] = !time_change[i] || !time_high[31 + i] || (&time_high);
      end else begin
        time_rule[i] = (!time_change[i] || time_high[31 + i] == time_change[i + 1]) &&
                       (!time_change[i + 1] || time_change[i]);
      end
    end
  end

  assign time_plus_one = time_change[0] && (&time_rule);
  assign time_step     = core_time_valid && time_change != 33'd0 && !time_plus_one;

  always_ff @(posedge clk) begin
    time_high <= core_time[63:31];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      time_jump <= 1'b0;
    end else begin
      time_jump <= time_step;
    end
  end

  // ==========================================================================
  // Per-flow state
  // ==========================================================================

  logic [NT_BITS-1:0]   tick_ring [32];
  logic [NUM_FLOWS-1:0] aligned;
  logic [NUM_FLOWS-1:0] realigning;

  logic                 nt_write;
  logic [NT_BITS-1:0]   nt_write_data;
  logic                 align_set;
  logic [4:0]           align_set_flow;
  logic                 align_clear;
  logic [4:0]           align_clear_flow;
  logic                 first_tick;
  logic [4:0]           first_tick_flow;

  // Next tick times circulate in a ring that turns once per cycle with the
  // position, so stage 0 holds the row of the position, stage 1 that of the
  // visit in cycle 0, and a new value enters at stage 3. The ring needs no
  // row select and no load enables.
  always_ff @(posedge clk) begin
    tick_ring[0] <= tick_ring[31];
    tick_ring[1] <= tick_ring[0];
    tick_ring[2] <= tick_ring[1];
    tick_ring[3] <= nt_write ? nt_write_data : tick_ring[2];
    for (int k = 4; k < 32; k++) begin
      tick_ring[k] <= tick_ring[k-1];
    end
  end

  // A disabled flow, and every flow while station time is not valid, is
  // realigned at its next visit. The realigning visit writes the core copy
  // of station time into the flow's ring row and sets its realigning bit,
  // which stays set until the first tick after the divider has aligned it.
  always_ff @(posedge clk) begin
    for (int f = 0; f < NUM_FLOWS; f++) begin
      if (rst || !cr_flow_enable[f] || !core_time_valid || time_jump) begin
        aligned[f]    <= 1'b0;
        realigning[f] <= 1'b0;
      end else begin
        if (align_set && align_set_flow == 5'(f)) begin
          aligned[f] <= 1'b1;
        end else if (align_clear && align_clear_flow == 5'(f)) begin
          aligned[f] <= 1'b0;
        end
        if (align_clear && align_clear_flow == 5'(f)) begin
          realigning[f] <= 1'b1;
        end else if (first_tick && first_tick_flow == 5'(f)) begin
          realigning[f] <= 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // Context read ahead of the visit
  // ==========================================================================

  // The row is addressed four cycles before its visit and registered. The
  // sums on it are split over the two cycles before the visit, so that no
  // carry chain is longer than 25 bits. The core never reads the row of a
  // disabled flow.
  logic [4:0]  position;
  logic [4:0]  read_flow;
  logic        read_live;
  logic [2:0]  read_pipe;
  logic [45:0] ctx_period;
  logic [15:0] ctx_guard;
  logic [29:0] ctx_phase;

  assign read_flow = position + 5'd4;
  assign read_live = (32'(read_flow) < NUM_FLOWS) && cr_flow_enable[read_flow] && core_time_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      ctx_ren   <= 1'b0;
      read_pipe <= '0;
    end else begin
      ctx_ren   <= read_live;
      read_pipe <= {read_pipe[1:0], ctx_ren};
    end
  end

  // read_pipe[1] marks the row of position + 1 in these registers
  always_ff @(posedge clk) begin
    ctx_raddr  <= read_flow;
    ctx_period <= ctx_a_rdata;
    ctx_guard  <= ctx_b_rdata[45:30];
    ctx_phase  <= ctx_b_rdata[29:0];
  end

  // ==========================================================================
  // Edges -1 and 0: sums on the context row
  // ==========================================================================

  // the tick after this one, and the limit two periods back
  logic [25:0]           low_next;
  logic [25:0]           low_behind;
  logic [25:0]           pre_low_next;
  logic [25:0]           pre_low_behind;
  logic [45:24]          pre_period_high;
  logic [15:0]           pre_guard;
  logic [24:0]           high_next;
  logic [24:0]           high_behind;
  logic [STAMP_BITS-1:0] stamp_guard;

  assign low_next   = {1'b0, tick_ring[31][24:0]} + {1'b0, ctx_period[24:0]};
  assign low_behind = {1'b0, tick_ring[31][24:0]} - {1'b0, ctx_period[23:0], 1'b0};

  always_ff @(posedge clk) begin
    pre_low_next    <= low_next;
    pre_low_behind  <= low_behind;
    pre_period_high <= ctx_period[45:24];
    pre_guard       <= ctx_guard;
  end

  assign high_next   = 25'(({tick_ring[0][49:25], 1'b1} + {25'(pre_period_high[45:25]), pre_low_next[25]}) >> 1);
  assign high_behind = 25'(({tick_ring[0][49:25], 1'b1} + {~25'(pre_period_high), !pre_low_behind[25]}) >> 1);
  assign stamp_guard = tick_ring[0][16 +: STAMP_BITS] - STAMP_BITS'({pre_guard, 7'd0});

  logic                  position_live;
  logic                  s0_valid;
  logic [4:0]            s0_flow;
  logic                  s0_aligned;
  logic                  s0_first;
  logic [NT_BITS-1:16]   s0_next_tick;
  logic [NT_BITS-1:0]    s0_after;
  logic [33:0]           s0_behind;
  logic                  s0_behind_frac;
  logic                  s0_next_frac;
  logic                  s0_after_frac;
  logic [STAMP_BITS-1:0] s0_stamp_guard;

  assign position_live = (32'(position) < NUM_FLOWS) && cr_flow_enable[position] && core_time_valid &&
                         read_pipe[2];

  always_ff @(posedge clk) begin
    if (rst) begin
      position <= '0;
      s0_valid <= 1'b0;
    end else begin
      position <= position + 5'd1;
      s0_valid <= position_live;
    end
  end

  always_ff @(posedge clk) begin
    s0_flow        <= position;
    s0_after       <= {high_next, pre_low_next[24:0]};
    s0_behind      <= {high_behind, pre_low_behind[24:16]};
    s0_behind_frac <= pre_low_behind[15:0] != 16'd0;
    s0_after_frac  <= pre_low_next[15:0] != 16'd0;
    s0_next_frac   <= tick_ring[0][15:0] != 16'd0;
    s0_stamp_guard <= stamp_guard;
    if (32'(position) < NUM_FLOWS) begin
      s0_aligned <= aligned[position] && !time_jump;
      s0_first   <= aligned[position] && realigning[position];
    end else begin
      s0_aligned <= 1'b0;
      s0_first   <= 1'b0;
    end
  end

  // Ring stage 1 is stage 0 of one cycle before, so the fraction tests of
  // cycle 0 come from registers.
  assign s0_next_tick  = tick_ring[1][NT_BITS-1:16];
  assign tll_view_flow = position;
  assign tk_view_valid = s0_valid;
  assign tk_view_flow  = s0_flow;

  // ==========================================================================
  // Edge 1: compares with station time and the stamp
  // ==========================================================================

  // Sign of core_time - x, modulo 2^34 ns, for a time x with 16 fraction
  // bits. Station time has no fraction, so the fraction only borrows. The
  // upper half is summed for both carries beside the lower half.
  function automatic logic time_before(input logic [33:0] now, input logic [33:0] x_int, input logic x_frac);
    logic low_carry;
    logic sign_plain;
    logic sign_carry;
    low_carry  = 1'(({1'b0, now[16:0], 1'b1} + {1'b0, ~x_int[16:0], !x_frac}) >> 18);
    sign_plain = 1'(({now[33:17], 1'b0} + {~x_int[33:17], 1'b0}) >> 17);
    sign_carry = 1'(({now[33:17], 1'b1} + {~x_int[33:17], 1'b1}) >> 17);
    return low_carry ? sign_carry : sign_plain;
  endfunction

  // Sign of a - b, modulo 2^32 ns, in the same way
  function automatic logic stamp_before(input logic [31:0] a, input logic [31:0] b);
    logic low_carry;
    logic sign_plain;
    logic sign_carry;
    low_carry  = 1'(({1'b0, a[15:0], 1'b1} + {1'b0, ~b[15:0], 1'b1}) >> 17);
    sign_plain = 1'(({a[31:16], 1'b0} + {~b[31:16], 1'b0}) >> 16);
    sign_carry = 1'(({a[31:16], 1'b1} + {~b[31:16], 1'b1}) >> 16);
    return low_carry ? sign_carry : sign_plain;
  endfunction

  logic                  due;
  logic                  past_next;
  logic                  before_limit;
  logic                  queue_quiet;
  logic                  s1_valid;
  logic [4:0]            s1_flow;
  logic                  s1_aligned;
  logic                  s1_due;
  logic                  s1_step_ahead;
  logic                  s1_step_behind;
  logic                  s1_latest_ok;
  logic [NT_BITS-1:0]    s1_after;
  logic [3:0]            s1_stamp_valid;
  logic [3:0]            s1_sticky;

  // Station time past the tick by a period or more, or the tick more than
  // two periods ahead.
  assign due          = !time_before(core_time[33:0], s0_next_tick[NT_BITS-1:16], s0_next_frac);
  assign past_next    = !time_before(core_time[33:0], s0_after[NT_BITS-1:16], s0_after_frac);
  assign before_limit = time_before(core_time[33:0], s0_behind, s0_behind_frac);

  // A jump clears the aligned bits only at the end of the cycle after it.
  // The visit compared in that cycle is dropped, and the next one reads its
  // flow as not aligned, because either would otherwise tick on a tick time
  // that can alias.
  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid     <= 1'b0;
      idx_tk_claim <= 1'b0;
    end else begin
      s1_valid     <= s0_valid && core_time_valid && cr_flow_enable[s0_flow] && !time_step && !time_jump;
      idx_tk_claim <= s0_valid && s0_aligned && due && queue_quiet;
    end
  end

  // The stamp is that of the newest stamped frame. An older stamped frame
  // completed earlier, so it is eligible whenever the newest one is. The
  // guard was taken off the tick time in the cycle before.
  always_ff @(posedge clk) begin
    s1_flow        <= s0_flow;
    // The flags are read only for an aligned flow. They are cleared for any
    // other, because the ring row of a flow never aligned is unknown and the
    // gate netlist would pass it on.
    s1_aligned     <= s0_aligned;
    s1_due         <= s0_aligned && due;
    // The first tick after a realignment is made however late it is, so
    // that a wait for the divider longer than a period cannot realign the
    // flow again before that tick.
    s1_step_ahead  <= s0_aligned && due && past_next && !s0_first;
    s1_step_behind <= s0_aligned && !due && before_limit;
    s1_latest_ok   <= s0_aligned && !stamp_before(s0_next_tick[16 +: STAMP_BITS], tll_elig_stamp) &&
                      !stamp_before(s0_stamp_guard, tll_elig_stamp);
    s1_after       <= s0_after;
    s1_stamp_valid <= tll_stamp_valid;
    s1_sticky      <= tll_elig_sticky;
  end

  // ==========================================================================
  // Cycle 1: tick decision from registers
  // ==========================================================================

  logic        tick;
  logic        latest_ok;
  logic [3:0]  eligible;
  logic [3:0]  ready;
  logic [3:0]  older;
  logic [1:0]  chosen_slot;
  logic [1:0]  read_slot;
  logic        any_candidate;
  logic        repeat_ok;
  logic        send_none;
  logic        send_active;
  logic [2:0]  last_state;
  logic        request;
  logic        record;

  assign tick      = s1_valid && s1_aligned && s1_due && !s1_step_ahead;
  assign latest_ok = s1_latest_ok;

  // realigning visits
  assign record = s1_valid && ((!s1_aligned && !realigning[s1_flow]) ||
                               (s1_aligned && (s1_step_ahead || s1_step_behind)));

  typedef struct packed {
    logic [1:0] slot;
    logic [3:0] older;
    logic       any;
  } choice_t;

  function automatic choice_t choose(input logic [3:0] candidate, input logic [3:0] ready_mask,
                                     input logic [7:0] rank);
    choice_t c;
    logic    kept;
    c.slot  = 2'd0;
    c.older = 4'd0;
    c.any   = |candidate;
    for (int s = 0; s < 4; s++) begin
      kept = candidate[s];
      for (int t = 0; t < 4; t++) begin
        if (t != s && candidate[t] && rank[2*t +: 2] > rank[2*s +: 2]) begin
          kept        = 1'b0;
          c.older[s]  = ready_mask[s];
        end
      end
      if (kept) begin
        c.slot = 2'(s);
      end
    end
    return c;
  endfunction

  logic [3:0] stamped_ready;
  choice_t    choice_all;
  choice_t    choice_sticky;
  choice_t    choice;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      ready[s] = tk_view_state[3*s +: 3] == SLOT_READY;
    end
  end

  // The choice is made for both outcomes of the guard compare, and the
  // compare only selects one.
  assign stamped_ready = ready & s1_stamp_valid;
  assign choice_all    = choose(stamped_ready, ready, tk_view_rank);
  assign choice_sticky = choose(stamped_ready & s1_sticky, ready, tk_view_rank);
  assign choice        = latest_ok ? choice_all : choice_sticky;
  assign eligible      = latest_ok ? stamped_ready : stamped_ready & s1_sticky;
  assign chosen_slot   = choice.slot;
  assign older         = choice.older;
  assign any_candidate = choice.any;

  assign send_none     = tk_view_send == SEND_NONE;
  assign send_active   = tk_view_send == SEND_ACTIVE;
  assign last_state    = tk_view_state[3*tk_view_last_slot +: 3];
  assign repeat_ok     = send_none && tk_view_last_valid && last_state == SLOT_SENT;
  assign read_slot     = any_candidate ? chosen_slot : tk_view_last_slot;
  assign request       = tick && cr_flow_enable[s1_flow] && !send_active && (any_candidate || repeat_ok);

  // Tick read of slice 0, registered by the index at edge 2. Only a
  // claimed read reaches the reader as a tick read, and an unclaimed
  // request walks slice 0 through the index like any other send.
  assign idx_tk_valid = request && idx_tk_claim;
  assign idx_tk_row   = {s1_flow, read_slot, 4'd0};

  // ==========================================================================
  // Edge 2: tick request and its side effects
  // ==========================================================================

  logic               s2_valid;
  logic [4:0]         s2_flow;
  logic               s2_record;
  logic               push;
  logic [4:0]         push_flow;

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid       <= 1'b0;
      s2_record      <= 1'b0;
      tk_req_valid   <= 1'b0;
      push           <= 1'b0;
      tkr_valid      <= 1'b0;
      ev_tick_late   <= 1'b0;
      ev_repeat      <= 1'b0;
      elig_set_valid <= 1'b0;
    end else begin
      s2_valid       <= s1_valid;
      s2_record      <= record;
      tk_req_valid   <= request;
      push           <= request && send_none;
      tkr_valid      <= idx_tk_valid;
      ev_tick_late   <= tick && send_active;
      ev_repeat      <= request && !any_candidate;
      elig_set_valid <= s1_valid && s1_aligned && !s1_step_ahead && !s1_step_behind;
    end
  end

  always_ff @(posedge clk) begin
    s2_flow       <= s1_flow;
    tk_req_flow   <= s1_flow;
    tk_req_kind   <= any_candidate ? TICK_NEW : TICK_REPEAT;
    tk_req_slot   <= read_slot;
    tk_req_drop   <= any_candidate ? older : 4'd0;
    push_flow     <= s1_flow;
    tkr_flow      <= s1_flow;
    tkr_slot      <= read_slot;
    elig_set_flow <= s1_flow;
    elig_set_mask <= eligible & ~s1_sticky;
  end

  // ==========================================================================
  // Realignment
  // ==========================================================================

  // Remainder of |visit time - phase| by the period, one quotient bit a
  // cycle over 64 integer and 16 fraction bits, without restoring: the
  // sign of the partial remainder picks add or subtract for the next bit,
  // and a negative result is corrected once at the end. The next tick is
  // then the first phase + k * period strictly after the visit time. The
  // divider takes the period, the phase and the visit time from the ring
  // when its flow's row next comes through the context registers, 29 cycles
  // after the start. The idle divider takes the first waiting flow to come
  // to cycle 1 of its visit.
  typedef enum logic [3:0] {
    DIV_IDLE,
    DIV_LOAD,
    DIV_VISIT,
    DIV_OFFSET,
    DIV_ABS,
    DIV_RUN,
    DIV_FIX,
    DIV_BASE,
    DIV_SUM,
    DIV_WRITE
  } div_state_t;

  div_state_t         div_state;
  logic [4:0]         div_flow;
  logic [6:0]         div_count;
  logic [45:0]        div_period;
  logic [29:0]        div_phase;
  logic [33:0]        div_time;
  logic               div_negative;
  logic [63:0]        div_dividend;
  logic [47:0]        div_rem;
  logic [47:0]        div_shifted;
  logic [47:0]        div_operand;
  logic [47:0]        div_step;
  logic [64:0]        div_offset;
  logic [34:0]        visit_gap;
  logic [63:34]       visit_high;
  logic               div_abort;
  logic               div_start;
  logic               div_row;
  logic               div_write;

  // The divider writes at its flow's visit, so the visit of a flow that it
  // has just aligned cannot start it again.
  assign div_start   = div_state == DIV_IDLE && s1_valid &&
                       (!s1_aligned || s1_step_ahead || s1_step_behind);
  assign div_abort   = !cr_flow_enable[div_flow] || !core_time_valid || time_jump;
  assign div_row     = read_pipe[1] && position + 5'd1 == div_flow;
  assign div_shifted = {div_rem[46:0], div_dividend[63]};
  assign div_operand = div_rem[47] ? {2'b0, div_period} : ~{2'b0, div_period};
  assign div_step    = 48'(({div_shifted, 1'b1} + {div_operand, !div_rem[47]}) >> 1);
  assign div_offset  = {1'b0, div_dividend} - {35'd0, div_phase};

  // The visit time is rebuilt from its 34 ring bits and the core copy at
  // the start. Its upper bits are those of the core copy, less one when the
  // low bits have wrapped since the visit. A visit time above the core copy
  // is left as it is, because a step back of station time that crosses a
  // multiple of 2^31 ns is a jump and aborts the division.
  assign visit_gap  = {1'b0, div_dividend[33:0]} - {1'b0, div_time};
  assign visit_high = visit_gap[34] && !visit_gap[33] ? div_dividend[63:34] - 30'd1 : div_dividend[63:34];

  always_ff @(posedge clk) begin
    if (rst) begin
      div_state <= DIV_IDLE;
    end else if (div_state != DIV_IDLE && div_abort) begin
      div_state <= DIV_IDLE;
    end else begin
      case (div_state)
        DIV_IDLE: begin
          if (div_start) begin
            div_state <= DIV_LOAD;
          end
        end
        DIV_LOAD: begin
          if (div_row) begin
            div_state <= DIV_VISIT;
          end
        end
        DIV_VISIT: begin
          div_state <= DIV_OFFSET;
        end
        DIV_OFFSET: begin
          div_state <= DIV_ABS;
        end
        DIV_ABS: begin
          div_state <= DIV_RUN;
        end
        DIV_RUN: begin
          if (div_count == 7'd79) begin
            div_state <= DIV_FIX;
          end
        end
        DIV_FIX: begin
          div_state <= DIV_BASE;
        end
        DIV_BASE: begin
          div_state <= DIV_SUM;
        end
        DIV_SUM: begin
          div_state <= DIV_WRITE;
        end
        DIV_WRITE: begin
          if (div_write) begin
            div_state <= DIV_IDLE;
          end
        end
        default: begin
          div_state <= DIV_IDLE;
        end
      endcase
    end
  end

  // The step count is reset, because the gate netlist of the state logic
  // passes an unknown count on in every state, not only in DIV_RUN.
  always_ff @(posedge clk) begin
    if (rst || div_state == DIV_ABS) begin
      div_count <= '0;
    end else if (div_state == DIV_RUN) begin
      div_count <= div_count + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (div_state == DIV_IDLE) begin
      div_flow <= s1_flow;
    end
    if (div_state == DIV_OFFSET) begin
      div_negative <= div_offset[64];
    end
  end

  // Divider banks
  // The remainder and the dividend keep their reset for the gate netlist,
  // as div_count does.
  logic               div_input_load;
  logic               div_input_clk;
  logic               div_dividend_load;
  logic               div_dividend_clk;
  logic               div_rem_load;
  logic               div_rem_clk;

  assign div_input_load    = div_state == DIV_LOAD;
  assign div_dividend_load = rst || div_state == DIV_LOAD || div_state == DIV_VISIT || div_state == DIV_OFFSET ||
                             (div_state == DIV_ABS && div_negative) || div_state == DIV_RUN ||
                             div_state == DIV_SUM;
  assign div_rem_load      = rst || div_state == DIV_ABS || div_state == DIV_RUN ||
                             (div_state == DIV_FIX && div_rem[47]) || div_state == DIV_BASE;

  fsync_clk_gate u_gate_div_input (
    .clk         (clk),
    .enable      (div_input_load),
    .test_enable (scan_en),
    .gated_clk   (div_input_clk)
  );

  fsync_clk_gate u_gate_div_dividend (
    .clk         (clk),
    .enable      (div_dividend_load),
    .test_enable (scan_en),
    .gated_clk   (div_dividend_clk)
  );

  fsync_clk_gate u_gate_div_rem (
    .clk         (clk),
    .enable      (div_rem_load),
    .test_enable (scan_en),
    .gated_clk   (div_rem_clk)
  );

  always_ff @(posedge div_input_clk) begin
    div_period <= ctx_period;
    div_phase  <= ctx_phase;
    div_time   <= tick_ring[31][NT_BITS-1:16];
  end

  // The gate opens only in the states below, so the default is DIV_SUM.
  always_ff @(posedge div_dividend_clk) begin
    if (rst) begin
      div_dividend <= '0;
    end else begin
      case (div_state)
        DIV_LOAD: begin
          div_dividend <= core_time;
        end
        DIV_VISIT: begin
          div_dividend <= {visit_high, div_time};
        end
        DIV_OFFSET: begin
          div_dividend <= div_offset[63:0];
        end
        DIV_ABS: begin
          // a negative offset is above -phase, so 30 bits hold its size
          div_dividend <= {34'd0, -div_dividend[29:0]};
        end
        DIV_RUN: begin
          div_dividend <= {div_dividend[62:0], 1'b0};
        end
        default: begin
          div_dividend <= 64'({div_time, 16'd0} + NT_BITS'(div_rem));
        end
      endcase
    end
  end

  // The gate opens only in the states below, so the default is DIV_BASE.
  // There a negative offset keeps its remainder, and a zero remainder
  // becomes the period.
  always_ff @(posedge div_rem_clk) begin
    if (rst) begin
      div_rem <= '0;
    end else begin
      case (div_state)
        DIV_ABS: begin
          div_rem <= '0;
        end
        DIV_RUN: begin
          div_rem <= div_step;
        end
        DIV_FIX: begin
          div_rem <= div_rem + {2'b0, div_period};
        end
        default: begin
          if (!div_negative) begin
            div_rem <= {2'b0, div_period} - div_rem;
          end else begin
            div_rem <= div_rem | (div_rem == '0 ? {2'b0, div_period} : '0);
          end
        end
      endcase
    end
  end

  // ==========================================================================
  // Next tick writes
  // ==========================================================================

  // A tick advances its flow at edge 2, and a realigning visit writes the
  // core copy there instead. The divider writes when its flow's row comes
  // to the same place in the ring, where that flow cannot tick because it
  // is not aligned.
  assign div_write        = div_state == DIV_WRITE && s1_flow == div_flow && !tick && !div_abort;
  assign nt_write         = tick || div_write || record;
  assign align_set        = div_write;
  assign align_set_flow   = div_flow;
  assign align_clear      = s2_record;
  assign align_clear_flow = s2_flow;
  assign first_tick       = tick;
  assign first_tick_flow  = s1_flow;

  always_comb begin
    if (tick) begin
      nt_write_data = s1_after;
    end else if (div_write) begin
      nt_write_data = div_dividend[NT_BITS-1:0];
    end else begin
      nt_write_data = {core_time[33:0], 16'd0};
    end
  end

  // ==========================================================================
  // Send queue
  // ==========================================================================

  logic [4:0] queue [32];
  logic [4:0] queue_head;
  logic [4:0] queue_tail;
  logic [5:0] queue_count;
  logic [4:0] head_flow;
  logic [4:0] reader_head_flow;
  logic [4:0] head_next;
  logic       head_load;
  logic       head_in_visit;

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_head  <= '0;
      queue_tail  <= '0;
      queue_count <= '0;
    end else begin
      if (push) begin
        queue_tail <= queue_tail + 5'd1;
      end
      if (sq_pop) begin
        queue_head <= queue_head + 5'd1;
      end
      queue_count <= queue_count + 6'(push) - 6'(sq_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      queue[queue_tail] <= push_flow;
    end
  end

  // The head is kept in its own register, so that the reader and the slot
  // table see it without the 32-way select.
  assign head_load = (sq_pop && queue_count != 6'd1) ||
                     (push && (queue_count == 6'd0 || (sq_pop && queue_count == 6'd1)));
  assign head_next = sq_pop && queue_count != 6'd1 ? queue[queue_head + 5'd1] : push_flow;

  always_ff @(posedge clk) begin
    if (head_load) begin
      head_flow <= head_next;
    end
  end

  // Reader copy of the head
  // The reader has its own copy, placed at its loads, so that the wire from
  // the queue ends in one flop. The copy has a reset, which head_flow has
  // not, because synthesis merges two flops with the same input and enable.
  always_ff @(posedge clk) begin
    if (rst) begin
      reader_head_flow <= '0;
    end else if (head_load) begin
      reader_head_flow <= head_next;
    end
  end

  // The head waits while its flow is between its view and its tick request,
  // so that a send never starts under a tick decision in flight.
  assign head_in_visit = (s0_valid && s0_flow == head_flow) ||
                         (s1_valid && s1_flow == head_flow) ||
                         (s2_valid && s2_flow == head_flow);
  assign sq_valid      = queue_count != 6'd0 && !head_in_visit;
  assign sq_flow       = reader_head_flow;

  // A tick read of slice 0 helps only a send that finds the queue empty,
  // so bank 0 of the index is claimed only then. Claims for every due flow
  // would hold the walk off bank 0 while many flows tick together.
  assign queue_quiet = queue_count == 6'd0 && !push && !request;

  // ==========================================================================
  // Checks
  // ==========================================================================

  // The checks wait for a first reset, because a simulation may start from
  // random register values. The register feeds only the checks.
  /* verilator lint_off PROCASSINIT */
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end
  /* verilator lint_on PROCASSINIT */

  // each flow holds at most one queued or active send
  always_ff @(posedge clk) begin
    if (reset_seen && !rst) begin
      assert (!(push && queue_count == 6'd32));
      assert (!(sq_pop && !sq_valid));
      assert (!(queue_count != 6'd0 && head_flow != queue[queue_head]));
      assert (!(queue_count != 6'd0 && reader_head_flow != head_flow));
    end
  end

endmodule
