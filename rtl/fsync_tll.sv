// ============================================================================
// fsync_tll.sv
// Time-shared timestamp locked loop
// ============================================================================

module fsync_tll #(
  parameter int NUM_FLOWS  = 32,
  parameter int STAMP_BITS = 25
) (
  input  logic                      clk,
  input  logic                      rst,

  input  logic [31:0]               cr_flow_enable,
  // The loop works modulo 2^32 ns, so the upper half of the time is unused.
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

  // Completion time F is kept modulo 2^32 ns with 5 fraction bits, and the
  // period P with 5 fraction bits, so e / 8 and e / 32 are exact shifts.
  localparam int F_BITS = 37;
  localparam int P_BITS = 36;
  localparam int FRAC   = 5;

  localparam logic [1:0] SEEN_NONE   = 2'd0;
  localparam logic [1:0] SEEN_ONE    = 2'd1;
  localparam logic [1:0] SEEN_LOCKED = 2'd2;

  // ==========================================================================
  // Per-flow loop state and per-slot stamps
  // ==========================================================================

  logic [F_BITS-1:0]     loop_f    [NUM_FLOWS];
  logic [P_BITS-1:0]     loop_p    [NUM_FLOWS];
  logic [1:0]            loop_seen [NUM_FLOWS];
  logic                  stamped   [NUM_FLOWS][4];
  logic                  sticky    [NUM_FLOWS][4];

  // ==========================================================================
  // Stage 1: accept and read the flow state
  // ==========================================================================

  logic                  accept;
  logic                  v1;
  logic                  v2;
  logic                  v3;
  logic                  v4;
  logic [4:0]            flow1;
  logic [4:0]            flow2;
  logic [4:0]            flow3;
  logic [4:0]            flow4;
  logic [1:0]            slot1;
  logic [1:0]            slot2;
  logic [1:0]            slot3;
  logic [1:0]            slot4;
  logic [1:0]            seen1;
  logic [1:0]            seen2;
  logic [1:0]            seen3;
  logic [1:0]            seen4;
  logic [F_BITS-1:0]     time1;
  logic [F_BITS-1:0]     time2;
  logic [F_BITS-1:0]     time3;
  logic [F_BITS-1:0]     time4;
  logic [F_BITS-1:0]     f1;
  logic [P_BITS-1:0]     p1;
  logic                  cmp_live;

  // One event per flow in the pipeline, so every read sees the last write.
  assign cmp_ready = !((v1 && flow1 == cmp_flow) ||
                       (v2 && flow2 == cmp_flow) ||
                       (v3 && flow3 == cmp_flow) ||
                       (v4 && flow4 == cmp_flow));
  assign accept    = cmp_valid && cmp_ready;
  assign cmp_live  = 32'(cmp_flow) < NUM_FLOWS;

  always_ff @(posedge clk) begin
    if (rst) begin
      v1 <= 1'b0;
    end else begin
      v1 <= accept && cmp_live;
    end
  end

  always_ff @(posedge clk) begin
    flow1 <= cmp_flow;
    slot1 <= cmp_slot;
    time1 <= {core_time[31:0], FRAC'(0)};
    if (cmp_live) begin
      seen1 <= loop_seen[cmp_flow];
      f1    <= loop_f[cmp_flow];
      p1    <= loop_p[cmp_flow];
    end else begin
      seen1 <= SEEN_NONE;
      f1    <= '0;
      p1    <= '0;
    end
  end

  // ==========================================================================
  // Stage 2: prediction and first period
  // ==========================================================================

  logic [F_BITS-1:0]     predict2;
  logic [P_BITS-1:0]     p2;
  logic [P_BITS-1:0]     gap2;

  always_ff @(posedge clk) begin
    if (rst) begin
      v2 <= 1'b0;
    end else begin
      v2 <= v1;
    end
  end

  always_ff @(posedge clk) begin
    flow2    <= flow1;
    slot2    <= slot1;
    seen2    <= seen1;
    time2    <= time1;
    predict2 <= f1 + F_BITS'(p1);
    p2       <= p1;
    gap2     <= P_BITS'(time1 - f1);
  end

  // ==========================================================================
  // Stage 3: phase error
  // ==========================================================================

  logic [F_BITS-1:0]     error3;
  logic [F_BITS-1:0]     predict3;
  logic [P_BITS-1:0]     p3;
  logic [P_BITS-1:0]     gap3;

  always_ff @(posedge clk) begin
    if (rst) begin
      v3 <= 1'b0;
    end else begin
      v3 <= v2;
    end
  end

  always_ff @(posedge clk) begin
    flow3    <= flow2;
    slot3    <= slot2;
    seen3    <= seen2;
    time3    <= time2;
    error3   <= time2 - predict2;
    predict3 <= predict2;
    p3       <= p2;
    gap3     <= gap2;
  end

  // ==========================================================================
  // Stage 4: filter update and step check
  // ==========================================================================

  logic [F_BITS-1:0]     error_abs;
  logic [F_BITS-1:0]     error_f;
  logic [P_BITS-1:0]     error_p;
  logic [F_BITS-1:0]     filtered4;
  logic [P_BITS-1:0]     period4;
  logic [P_BITS-1:0]     gap4;
  logic                  stepped4;

  assign error_abs = error3[F_BITS-1] ? -error3 : error3;
  assign error_f   = {{3{error3[F_BITS-1]}}, error3[F_BITS-1:3]};
  assign error_p   = P_BITS'({{5{error3[F_BITS-1]}}, error3[F_BITS-1:5]});

  always_ff @(posedge clk) begin
    if (rst) begin
      v4 <= 1'b0;
    end else begin
      v4 <= v3;
    end
  end

  always_ff @(posedge clk) begin
    flow4     <= flow3;
    slot4     <= slot3;
    seen4     <= seen3;
    time4     <= time3;
    filtered4 <= predict3 + error_f;
    period4   <= p3 + error_p;
    gap4      <= gap3;
    stepped4  <= error_abs > F_BITS'(p3[P_BITS-1:1]);
  end

  // ==========================================================================
  // Stage 5: write back
  // ==========================================================================

  logic [F_BITS-1:0]     new_f;
  logic [P_BITS-1:0]     new_p;
  logic [1:0]            new_seen;
  logic                  write_p;

  // A step of more than half a period restarts the loop at its second frame.
  always_comb begin
    new_f    = time4;
    new_p    = gap4;
    new_seen = SEEN_LOCKED;
    write_p  = 1'b1;
    if (seen4 == SEEN_NONE) begin
      new_seen = SEEN_ONE;
      write_p  = 1'b0;
    end else if (seen4 == SEEN_LOCKED && !stepped4) begin
      new_f = filtered4;
      new_p = period4;
    end
  end

  always_ff @(posedge clk) begin
    for (int f = 0; f < NUM_FLOWS; f++) begin
      if (rst || !cr_flow_enable[f]) begin
        loop_seen[f] <= SEEN_NONE;
      end else if (v4 && flow4 == 5'(f)) begin
        loop_seen[f] <= new_seen;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int f = 0; f < NUM_FLOWS; f++) begin
      if (v4 && flow4 == 5'(f)) begin
        loop_f[f] <= new_f;
        if (write_p) begin
          loop_p[f] <= new_p;
        end
      end
    end
  end

  // ==========================================================================
  // Stamped and sticky bits
  // ==========================================================================

  // Only the newest frame's stamp is kept, and it is the flow's F. Allocation
  // and acceptance clear a slot's bits, so nothing of the slot's previous
  // frame is seen with the new one.
  always_ff @(posedge clk) begin
    for (int f = 0; f < NUM_FLOWS; f++) begin
      for (int s = 0; s < 4; s++) begin
        if (rst) begin
          stamped[f][s] <= 1'b0;
          sticky[f][s]  <= 1'b0;
        end else if ((slot_alloc_valid && slot_alloc_flow == 5'(f) && slot_alloc_slot == 2'(s)) ||
                     (accept && cmp_flow == 5'(f) && cmp_slot == 2'(s))) begin
          stamped[f][s] <= 1'b0;
          sticky[f][s]  <= 1'b0;
        end else begin
          if (v4 && flow4 == 5'(f) && slot4 == 2'(s)) begin
            stamped[f][s] <= 1'b1;
          end
          if (elig_set_valid && elig_set_flow == 5'(f) && elig_set_mask[s]) begin
            sticky[f][s] <= 1'b1;
          end
        end
      end
    end
  end

  // ==========================================================================
  // Stamp view
  // ==========================================================================

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (rst || 32'(tll_view_flow) >= NUM_FLOWS) begin
        tll_stamp_valid[s] <= 1'b0;
        tll_elig_sticky[s] <= 1'b0;
      end else begin
        tll_stamp_valid[s] <= stamped[tll_view_flow][s];
        tll_elig_sticky[s] <= sticky[tll_view_flow][s];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (32'(tll_view_flow) < NUM_FLOWS) begin
      tll_elig_stamp <= loop_f[tll_view_flow][F_BITS-1 -: STAMP_BITS];
    end else begin
      tll_elig_stamp <= '0;
    end
  end

endmodule
