// ============================================================================
// fsync_tll.sv
// Time-shared timestamp locked loop
// ============================================================================

module fsync_tll #(
  parameter int NUM_FLOWS  = 32,
  parameter int STAMP_BITS = 32
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,

  input  logic [31:0]               cr_flow_enable,
  // The loop works on time bits [31:0] alone.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]               core_time,
  /* verilator lint_on UNUSEDSIGNAL */

  // frame completion from the slot table
  input  logic                      cmp_valid,
  input  logic [4:0]                cmp_flow,
  input  logic [1:0]                cmp_slot,
  output logic                      cmp_ready,
  input  logic                      slot_alloc_valid,
  input  logic [4:0]                slot_alloc_flow,
  input  logic [1:0]                slot_alloc_slot,

  // stamp view and eligibility updates from the scheduler
  input  logic [4:0]                tll_view_flow,
  output logic [STAMP_BITS-1:0]     tll_elig_stamp,
  output logic [3:0]                tll_stamp_valid,
  output logic [3:0]                tll_elig_sticky,
  input  logic                      elig_set_valid,
  input  logic [4:0]                elig_set_flow,
  input  logic [3:0]                elig_set_mask
);

  // The loop runs in nanoseconds, modulo 2^32 ns. F holds 3 fraction bits
  // and P 5, so e / 8 and e / 32 keep their weight. The sums are formed
  // with 5 fraction bits.
  localparam int F_BITS = 35;
  localparam int P_BITS = 35;
  localparam int W_BITS = 37;

  localparam logic [2:0] SEEN_NONE        = 3'd0;
  localparam logic [2:0] SEEN_ONE         = 3'd1;
  localparam logic [2:0] SEEN_LOCKED      = 3'd2;
  localparam logic [2:0] SEEN_PROVISIONAL = 3'd3;
  localparam logic [2:0] SEEN_CONFIRMING  = 3'd4;

  // ==========================================================================
  // Per-flow loop state and per-slot bits
  // ==========================================================================

  logic [F_BITS-1:0]     ring_f    [32];
  logic [P_BITS-1:0]     ring_p    [32];
  logic [P_BITS-1:0]     ring_q    [32];
  logic                  ring_s    [32];
  logic [2:0]            loop_seen [NUM_FLOWS];
  logic                  sticky    [NUM_FLOWS][4];

  // ==========================================================================
  // Stage 1: view row and accept
  // ==========================================================================

  logic                  accept;
  logic                  cmp_live;
  logic                  v1;
  logic                  v2;
  logic [4:0]            flow1;
  logic [4:0]            flow2;
  logic [2:0]            seen1;
  logic [2:0]            seen2;
  logic [31:0]           time1;
  logic [31:0]           time2;
  logic [F_BITS-1:0]     f1;
  logic [P_BITS-1:0]     p1;
  logic                  stage1_load;
  logic                  stage1_clk;

  // F, P, Q and S circulate in a ring that turns once per cycle with the
  // view position: stage 0 holds the row of tll_view_flow, stage 1 the row
  // read by stage 1 of the loop, and the loop's result enters at stage 3. Q
  // is the gap that P replaced when the loop entered CONFIRMING, and is read
  // only at the frame that locks. In LOCKED, which reads no Q, an early
  // frame's completion goes to Q and S marks Q as the stamp.
  assign f1 = ring_f[1];
  assign p1 = ring_p[1];

  // A completion is taken when its flow is at the view position, so the one
  // row select serves both the scheduler's view and the loop. A flow comes
  // round every 32 cycles, long after its last write.
  assign cmp_live  = 32'(tll_view_flow) < NUM_FLOWS;
  assign cmp_ready = cmp_live && cmp_flow == tll_view_flow;
  assign accept    = cmp_valid && cmp_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      v1 <= 1'b0;
    end else begin
      v1 <= accept;
    end
  end

  // Stage 1 and 2 registers are read only behind v1 and v2, so each stage
  // loads only with a completion in it.
  assign stage1_load = accept;

  fsync_clk_gate u_gate_stage1 (
    .clk         (clk),
    .enable      (stage1_load),
    .test_enable (scan_en),
    .gated_clk   (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    flow1 <= tll_view_flow;
    time1 <= core_time[31:0];
    seen1 <= loop_seen[tll_view_flow];
  end

  // ==========================================================================
  // Stage 2: phase error and step check
  // ==========================================================================

  // The phase error e = T - 4F - P and the two step checks e > late and
  // e < -early are summed side by side through carry-save stages, so each
  // is one carry chain. Until the loop locks, both bounds are P/8 rounded
  // down, the agreement asked of two successive gaps. Once locked the late
  // bound is P/2, because a source that skips frames arrives late by whole
  // periods, and the early bound is P/4 so that a return to a shorter
  // cadence steps. e - late - 1 is sign-exact when e >= 0 and e + early
  // when e < 0, both modulo 2^37.
  // a + b + c + lsb = sum + carry, with the carry already shifted up
  function automatic logic [2*W_BITS-1:0] carry_save(input logic [W_BITS-1:0] a, input logic [W_BITS-1:0] b,
                                                     input logic [W_BITS-1:0] c, input logic lsb);
    logic [W_BITS-2:0] majority;
    majority = (a[W_BITS-2:0] & b[W_BITS-2:0]) | (a[W_BITS-2:0] & c[W_BITS-2:0]) | (b[W_BITS-2:0] & c[W_BITS-2:0]);
    return {majority, lsb, a ^ b ^ c};
  endfunction

  logic [W_BITS-1:0]     loop_time;
  logic [W_BITS-1:0]     loop_f;
  logic [W_BITS-1:0]     loop_p;
  logic [W_BITS-1:0]     late_bound;
  logic [W_BITS-1:0]     early_bound;
  logic [W_BITS-1:0]     error_sum;
  logic [W_BITS-1:0]     error_carry;
  logic [W_BITS-1:0]     above_sum;
  logic [W_BITS-1:0]     above_carry;
  logic [W_BITS-1:0]     below_sum;
  logic [W_BITS-1:0]     below_carry;
  logic [W_BITS-1:0]     error;
  logic [W_BITS-1:0]     above;
  logic [W_BITS-1:0]     below;
  logic [W_BITS-1:0]     error2;
  logic                  stepped2;
  logic [F_BITS-1:0]     f2;
  logic [P_BITS-1:0]     p2;
  logic [P_BITS-1:0]     q2;
  logic [P_BITS-1:0]     gap2;
  logic                  stage2_load;
  logic                  stage2_clk;

  assign f2 = ring_f[2];
  assign p2 = ring_p[2];
  assign q2 = ring_q[2];

  assign loop_time  = {time1, 5'd0};
  assign loop_f     = {f1, 2'b00};
  assign loop_p     = W_BITS'(p1);
  assign late_bound  = seen1 == SEEN_LOCKED ? W_BITS'(p1[P_BITS-1:1]) : W_BITS'(p1[P_BITS-1:3]);
  assign early_bound = seen1 == SEEN_LOCKED ? W_BITS'(p1[P_BITS-1:2]) : W_BITS'(p1[P_BITS-1:3]);

  assign {error_carry, error_sum} = carry_save(loop_time, ~loop_f, ~loop_p, 1'b1);
  assign {above_carry, above_sum} = carry_save(error_sum, error_carry, ~late_bound, 1'b0);
  assign {below_carry, below_sum} = carry_save(error_sum, error_carry, early_bound, 1'b0);

  assign error   = W_BITS'(({error_sum, 1'b1} + {error_carry, 1'b1}) >> 1);
  assign above   = W_BITS'(({above_sum, 1'b1} + {above_carry, 1'b1}) >> 1);
  assign below   = W_BITS'(({below_sum, 1'b1} + {below_carry, 1'b1}) >> 1);

  always_ff @(posedge clk) begin
    if (rst) begin
      v2 <= 1'b0;
    end else begin
      v2 <= v1;
    end
  end

  assign stage2_load = v1;

  fsync_clk_gate u_gate_stage2 (
    .clk         (clk),
    .enable      (stage2_load),
    .test_enable (scan_en),
    .gated_clk   (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    flow2    <= flow1;
    seen2    <= seen1;
    time2    <= time1;
    error2   <= error;
    stepped2 <= error[W_BITS-1] ? below[W_BITS-1] : !above[W_BITS-1];
    gap2     <= P_BITS'(loop_time - loop_f);
  end

  // ==========================================================================
  // Stage 3: filter update and write back
  // ==========================================================================

  logic [W_BITS-1:0]     filter_sum;
  logic [W_BITS-1:0]     filter_carry;
  logic [W_BITS-1:0]     filtered_sum;
  logic [F_BITS-1:0]     filtered;
  logic [P_BITS-1:0]     period;
  logic                  stepped;
  logic [F_BITS-1:0]     new_f;
  logic [P_BITS-1:0]     new_p;
  logic [P_BITS-1:0]     new_q;
  logic                  new_s;
  logic [2:0]            new_seen;
  logic                  write_p;
  logic                  write_q;
  logic                  q_below_p;
  logic                  p_below_gap;
  logic                  q_below_gap;
  logic [P_BITS-1:0]     median;
  logic [W_BITS-1:0]     q_bound;
  logic [W_BITS-1:0]     q_late;
  logic [W_BITS-1:0]     q_early;
  logic                  apart;

  // the prediction 4F + P and e / 8 in one carry chain
  assign {filter_carry, filter_sum} = carry_save({f2, 2'b00}, W_BITS'(p2), {{3{error2[W_BITS-1]}}, error2[W_BITS-1:3]},
                                                 1'b0);
  assign filtered_sum = filter_sum + filter_carry;
  assign filtered     = F_BITS'(filtered_sum >> 2);
  assign period       = p2 + P_BITS'({{5{error2[W_BITS-1]}}, error2[W_BITS-1:5]});
  assign stepped      = stepped2;

  // The loop locks on the median of its last three gaps, Q, P and the gap
  // of the frame that locks, once that gap agrees with both. One frame
  // displaced within the agreement bound changes at most two adjacent gaps,
  // one up and one down, so the median is a gap that it left alone. A gap
  // apart from Q alone, as after a stepped frame and a displaced one,
  // confirms again instead.
  assign q_below_p   = q2 < p2;
  assign p_below_gap = p2 < gap2;
  assign q_below_gap = q2 < gap2;
  assign median      = q_below_p == p_below_gap ? p2 : (q_below_p == q_below_gap ? gap2 : q2);

  // The gap against Q, with the unlocked bounds of P / 8, from the stage 2
  // registers, which keeps the step check of stage 1 as it was. Both sums
  // are sign-exact, since Q, P and the gap are below 2^35.
  assign q_bound = W_BITS'(p2[P_BITS-1:3]);
  assign q_late  = q_bound - W_BITS'(gap2) + W_BITS'(q2);
  assign q_early = W_BITS'(gap2) - W_BITS'(q2) + q_bound;
  assign apart   = q_late[W_BITS-1] || q_early[W_BITS-1];

  // Until the loop locks, every frame is stamped at its completion. A late
  // step keeps P, because the gap after skipped source frames spans several
  // periods. The filtered F lies after the frame's completion exactly when
  // e < 0, so such a frame is stamped at its completion from Q instead, and
  // no stamp lies after its frame's completion.
  always_comb begin
    new_f    = {time2, 3'd0};
    new_p    = gap2;
    new_q    = p2;
    new_s    = 1'b0;
    new_seen = SEEN_PROVISIONAL;
    write_p  = 1'b1;
    write_q  = 1'b0;
    if (seen2 == SEEN_NONE) begin
      new_seen = SEEN_ONE;
      write_p  = 1'b0;
    end else if (seen2 == SEEN_LOCKED && !stepped) begin
      new_f    = filtered;
      new_p    = period;
      new_q    = {time2, 3'd0};
      new_s    = error2[W_BITS-1];
      new_seen = SEEN_LOCKED;
      write_q  = 1'b1;
    end else if (seen2 == SEEN_LOCKED && !error2[W_BITS-1]) begin
      write_p = 1'b0;
    end else if (seen2 == SEEN_PROVISIONAL && !stepped) begin
      new_seen = SEEN_CONFIRMING;
      write_q  = 1'b1;
    end else if (seen2 == SEEN_CONFIRMING && !stepped && apart) begin
      new_seen = SEEN_CONFIRMING;
      write_q  = 1'b1;
    end else if (seen2 == SEEN_CONFIRMING && !stepped) begin
      new_p    = median;
      new_seen = SEEN_LOCKED;
    end
  end

  always_ff @(posedge clk) begin
    for (int f = 0; f < NUM_FLOWS; f++) begin
      if (rst || !cr_flow_enable[f]) begin
        loop_seen[f] <= SEEN_NONE;
      end else if (v2 && flow2 == 5'(f)) begin
        loop_seen[f] <= new_seen;
      end
    end
  end

  always_ff @(posedge clk) begin
    ring_f[0] <= ring_f[31];
    ring_p[0] <= ring_p[31];
    ring_q[0] <= ring_q[31];
    ring_s[0] <= ring_s[31];
    ring_f[1] <= ring_f[0];
    ring_p[1] <= ring_p[0];
    ring_q[1] <= ring_q[0];
    ring_s[1] <= ring_s[0];
    ring_f[2] <= ring_f[1];
    ring_p[2] <= ring_p[1];
    ring_q[2] <= ring_q[1];
    ring_s[2] <= ring_s[1];
    ring_f[3] <= v2 ? new_f : ring_f[2];
    ring_p[3] <= v2 && write_p ? new_p : ring_p[2];
    ring_q[3] <= v2 && write_q ? new_q : ring_q[2];
    ring_s[3] <= v2 ? new_s : ring_s[2];
    for (int k = 4; k < 32; k++) begin
      ring_f[k] <= ring_f[k-1];
      ring_p[k] <= ring_p[k-1];
      ring_q[k] <= ring_q[k-1];
      ring_s[k] <= ring_s[k-1];
    end
  end

  // ==========================================================================
  // Sticky eligibility
  // ==========================================================================

  // Allocation and acceptance clear a slot's bit, so nothing of the slot's
  // previous frame is seen with the new one. The three requests are
  // registered first and applied one edge later than they arrive. The
  // view of a flow reads its bits only 32 cycles after its last set, and a
  // slot cleared late is FILLING or unstamped in the view, so the delay
  // changes no choice.
  logic       clear_alloc;
  logic [4:0] clear_alloc_flow;
  logic [1:0] clear_alloc_slot;
  logic       clear_accept;
  logic [4:0] clear_accept_flow;
  logic [1:0] clear_accept_slot;
  logic       set_valid;
  logic [4:0] set_flow;
  logic [3:0] set_mask;

  always_ff @(posedge clk) begin
    if (rst) begin
      clear_alloc  <= 1'b0;
      clear_accept <= 1'b0;
      set_valid    <= 1'b0;
    end else begin
      clear_alloc  <= slot_alloc_valid;
      clear_accept <= accept;
      set_valid    <= elig_set_valid;
    end
  end

  always_ff @(posedge clk) begin
    clear_alloc_flow  <= slot_alloc_flow;
    clear_alloc_slot  <= slot_alloc_slot;
    clear_accept_flow <= cmp_flow;
    clear_accept_slot <= cmp_slot;
    set_flow          <= elig_set_flow;
    set_mask          <= elig_set_mask;
  end

  always_ff @(posedge clk) begin
    for (int f = 0; f < NUM_FLOWS; f++) begin
      for (int s = 0; s < 4; s++) begin
        if (rst) begin
          sticky[f][s] <= 1'b0;
        end else if ((clear_alloc && clear_alloc_flow == 5'(f) && clear_alloc_slot == 2'(s)) ||
                     (clear_accept && clear_accept_flow == 5'(f) && clear_accept_slot == 2'(s))) begin
          sticky[f][s] <= 1'b0;
        end else if (set_valid && set_flow == 5'(f) && set_mask[s]) begin
          sticky[f][s] <= 1'b1;
        end
      end
    end
  end

  // ==========================================================================
  // Stamp view
  // ==========================================================================

  // Completions are taken only at their flow's view, so the row already
  // holds the stamp of every READY frame of the flow except one taken for
  // this view.
  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (rst || !cmp_live) begin
        tll_stamp_valid[s] <= 1'b0;
        tll_elig_sticky[s] <= 1'b0;
      end else begin
        tll_stamp_valid[s] <= !(accept && cmp_slot == 2'(s));
        tll_elig_sticky[s] <= sticky[tll_view_flow][s];
      end
    end
  end

  // The stamp is F rounded up to a whole nanosecond, so "stamp + guard <= T"
  // with an integer tick time T holds exactly when it holds for F itself,
  // or Q where S is set, a whole nanosecond already. It is formed from the
  // row at stage 31, two cycles ahead of its view. The rounding carry is
  // summed in two halves, the low half and the incremented high half from
  // stage 30, since stage 31 holds that row one cycle later.
  localparam int STAMP_LOW  = STAMP_BITS / 2;
  localparam int STAMP_HIGH = STAMP_BITS - STAMP_LOW;

  logic [STAMP_LOW:0]      stamp_low;
  logic [STAMP_HIGH-1:0]   stamp_high_next;
  logic [STAMP_BITS-1:0]   stamp_ahead;

  always_ff @(posedge clk) begin
    stamp_low       <= ring_s[30] ? (STAMP_LOW + 1)'(ring_q[30][3 +: STAMP_LOW]) :
                       (STAMP_LOW + 1)'(ring_f[30][3 +: STAMP_LOW]) + (STAMP_LOW + 1)'(|ring_f[30][2:0]);
    stamp_high_next <= ring_f[30][3 + STAMP_LOW +: STAMP_HIGH] + STAMP_HIGH'(1);
    stamp_ahead     <= {stamp_low[STAMP_LOW] ? stamp_high_next :
                        ring_s[31] ? ring_q[31][3 + STAMP_LOW +: STAMP_HIGH] : ring_f[31][3 + STAMP_LOW +: STAMP_HIGH],
                        stamp_low[STAMP_LOW-1:0]};
    tll_elig_stamp  <= stamp_ahead;
  end

endmodule
