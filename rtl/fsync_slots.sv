// ============================================================================
// fsync_slots.sv
// Frame slot table, pointers and send records
// ============================================================================

module fsync_slots #(
  parameter int NUM_FLOWS = 32
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic [31:0] cr_flow_enable,

  // tick view and request
  input  logic        tk_view_valid,
  input  logic [4:0]  tk_view_flow,
  output logic [11:0] tk_view_state,
  output logic [7:0]  tk_view_rank,
  output logic [1:0]  tk_view_send,
  output logic        tk_view_last_valid,
  output logic [1:0]  tk_view_last_slot,
  input  logic        tk_req_valid,
  input  logic [4:0]  tk_req_flow,
  input  logic [1:0]  tk_req_kind,
  input  logic [1:0]  tk_req_slot,
  input  logic [3:0]  tk_req_drop,

  // reader view and requests
  input  logic [4:0]  rd_view_flow,
  output logic [1:0]  rd_view_slot,
  output logic        rd_view_repeat,
  output logic [6:0]  rd_view_slices,
  input  logic        rd_start_valid,
  input  logic [4:0]  rd_start_flow,
  input  logic        rd_done_valid,
  input  logic [4:0]  rd_done_flow,

  // completion stamps
  output logic        cmp_valid,
  output logic [4:0]  cmp_flow,
  output logic [1:0]  cmp_slot,
  input  logic        cmp_ready,
  output logic        slot_alloc_valid,
  output logic [4:0]  slot_alloc_flow,
  output logic [1:0]  slot_alloc_slot,

  // writer view
  input  logic [NUM_FLOWS-1:0] wv_rows,
  output logic [21:0] wv_wp,
  output logic        wv_open,
  output logic [1:0]  wv_open_slot,
  output logic [20:0] wv_open_start,
  output logic [6:0]  wv_open_slices,
  output logic [3:0]  wv_free,
  output logic        wv_live_other,
  output logic [20:0] wv_rp_other,
  output logic [1:0]  wv_oldest_slot,
  output logic [20:0] wv_read_ptr,
  output logic        wv_discard,

  // writer requests
  input  logic        wq_valid,
  input  logic [4:0]  wq_flow,
  input  logic [NUM_FLOWS-1:0] wq_rows,
  input  logic [1:0]  wq_slot,
  input  logic        wq_drop,
  input  logic        wq_drop_uncounted,
  input  logic        wq_drop_new,
  input  logic        wq_alloc,
  input  logic [20:0] wq_alloc_start,
  input  logic        wq_slice,
  input  logic [6:0]  wq_slices,
  input  logic [21:0] wq_wp,
  input  logic        wq_close,
  input  logic        wq_discard,
  input  logic        wq_room,
  input  logic [1:0]  wq_room_slot,
  input  logic        wq_room_need_slot,
  input  logic        wq_disable,
  output logic        room_resp_valid,
  output logic        room_resp_refused,
  output logic        disable_done,
  input  logic        wq_end_valid,
  input  logic [4:0]  wq_end_flow,
  input  logic [1:0]  wq_end_slot,
  input  logic [15:0] wq_end_seq,
  output logic        wq_end_full,
  input  logic [15:0] wb_done_seq,
  input  logic        iw_frame_written,

  // status and events
  input  logic [4:0]  st_flow,
  output logic [13:0] st_status,
  output logic        ev_frame_ready,
  output logic [2:0]  ev_frames_dropped
);

  import fsync_pkg::*;

  // ==========================================================================
  // Per-flow state
  // ==========================================================================

  // Each field is a row per flow. Every request selects its row with a
  // one-hot vector from flops, computes the new value once and writes it
  // back with that row's enable.
  logic [11:0] row_state   [NUM_FLOWS];
  logic [7:0]  row_order   [NUM_FLOWS];
  logic [83:0] row_start   [NUM_FLOWS];
  logic [27:0] row_slices  [NUM_FLOWS];
  logic [21:0] row_wp      [NUM_FLOWS];
  logic        row_open    [NUM_FLOWS];
  logic [1:0]  row_fill    [NUM_FLOWS];
  logic        row_discard [NUM_FLOWS];
  logic [1:0]  row_send    [NUM_FLOWS];
  logic [1:0]  row_send_slot [NUM_FLOWS];
  logic        row_repeat  [NUM_FLOWS];
  logic        row_last_valid [NUM_FLOWS];
  logic [1:0]  row_last    [NUM_FLOWS];

  function automatic logic [4:0] clamp(input logic [4:0] flow);
    return (32'(flow) < NUM_FLOWS) ? flow : 5'd0;
  endfunction

  function automatic logic [NUM_FLOWS-1:0] rows_of(input logic valid, input logic [4:0] flow);
    logic [NUM_FLOWS-1:0] rows;
    for (int f = 0; f < NUM_FLOWS; f++) begin
      rows[f] = valid && flow == 5'(f);
    end
    return rows;
  endfunction

  function automatic logic [2:0] state_of(input logic [11:0] states, input logic [1:0] slot);
    return states[3*slot +: 3];
  endfunction

  // The assertions below hold off until a reset has been seen, because a
  // simulation from random start values would fire them before reset acts.
  // The flag is read only by assertions, so its start value never reaches
  // the netlist.
  /* verilator lint_off PROCASSINIT */
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      checks_on <= 1'b1;
    end
  end
  /* verilator lint_on PROCASSINIT */

  // ==========================================================================
  // Tick window
  // ==========================================================================

  // A writer free must not change a flow between its tick view and its tick
  // request, so such a request is retried while the flow is in that window.
  // The request of cycle 2 belongs to the view of cycle 0, whose row vector
  // is carried along.
  logic                 window_valid [4];
  logic [4:0]           window_flow  [4];
  logic [NUM_FLOWS-1:0] window_rows  [3];

  assign window_valid[0] = tk_view_valid;
  assign window_flow[0]  = tk_view_flow;

  always_ff @(posedge clk) begin
    if (rst) begin
      window_valid[1] <= 1'b0;
      window_valid[2] <= 1'b0;
      window_valid[3] <= 1'b0;
      window_rows[1]  <= '0;
      window_rows[2]  <= '0;
    end else begin
      window_valid[1] <= window_valid[0];
      window_valid[2] <= window_valid[1];
      window_valid[3] <= window_valid[2];
      window_rows[1]  <= rows_of(tk_view_valid, tk_view_flow);
      window_rows[2]  <= window_rows[1];
    end
  end

  always_ff @(posedge clk) begin
    window_flow[1] <= window_flow[0];
    window_flow[2] <= window_flow[1];
    window_flow[3] <= window_flow[2];
  end

  always_ff @(posedge clk) begin
    if (checks_on && !rst && tk_req_valid) begin
      assert (window_valid[2] && window_flow[2] == tk_req_flow);
    end
  end

  // ==========================================================================
  // Tick request
  // ==========================================================================

  logic [NUM_FLOWS-1:0] t_rows;
  logic        t_hit;
  logic        t_new;
  logic [11:0] t_states;
  logic [1:0]  t_send;
  logic [1:0]  t_send_slot;
  logic        t_last_valid;
  logic [1:0]  t_last;
  logic        t_queued;
  logic        t_free_last;
  logic [3:0]  t_write;
  logic [11:0] t_next;
  logic [2:0]  t_dropped;

  assign t_rows = tk_req_valid ? window_rows[2] : '0;
  assign t_hit  = t_rows != '0;
  assign t_new  = tk_req_kind == TICK_NEW;

  always_comb begin
    t_states     = '0;
    t_send       = '0;
    t_send_slot  = '0;
    t_last_valid = 1'b0;
    t_last       = '0;
    for (int f = 0; f < NUM_FLOWS; f++) begin
      t_states     = t_states     | (row_state[f]     & {12{window_rows[2][f]}});
      t_send       = t_send       | (row_send[f]      & {2{window_rows[2][f]}});
      t_send_slot  = t_send_slot  | (row_send_slot[f] & {2{window_rows[2][f]}});
      t_last_valid = t_last_valid | (row_last_valid[f] && window_rows[2][f]);
      t_last       = t_last       | (row_last[f]      & {2{window_rows[2][f]}});
    end
  end

  assign t_queued    = t_send == SEND_QUEUED;
  assign t_free_last = t_new && !t_queued && t_last_valid && state_of(t_states, t_last) == SLOT_SENT;

  // slot states after the tick
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      t_write[s]       = (t_new && tk_req_drop[s]) ||
                         (t_new && t_queued && t_send_slot == 2'(s)) ||
                         (t_free_last && t_last == 2'(s)) ||
                         tk_req_slot == 2'(s);
      t_next[3*s +: 3] = (tk_req_slot == 2'(s)) ? SLOT_CHOSEN : SLOT_FREE;
    end
  end

  assign t_dropped = !t_new ? 3'd0 :
                     3'(tk_req_drop[0]) + 3'(tk_req_drop[1]) + 3'(tk_req_drop[2]) +
                     3'(tk_req_drop[3]) + 3'(t_queued);

  // ==========================================================================
  // Writer request
  // ==========================================================================

  // The writer owns FREE and FILLING slots, the pointers and the open frame,
  // so these updates take the writer's slot and need no row read.
  logic [NUM_FLOWS-1:0] w_rows;
  logic [7:0]  w_order;
  logic [7:0]  w_next_order;
  logic [3:0]  w_write;
  logic [2:0]  w_fill_state;
  logic [1:0]  w_dropped;

  assign w_rows       = wq_rows;
  assign w_fill_state = wq_alloc ? SLOT_FILLING : SLOT_FREE;
  assign w_dropped    = 2'(wq_drop && !wq_drop_uncounted) + 2'(wq_drop_new);

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      w_write[s] = (wq_alloc || wq_drop) && wq_slot == 2'(s);
    end
  end

  always_comb begin
    w_order = '0;
    for (int f = 0; f < NUM_FLOWS; f++) begin
      w_order = w_order | (row_order[f] & {8{wq_rows[f]}});
    end
  end

  // allocation order, the new slot becomes the newest
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      if (wq_slot == 2'(s)) begin
        w_next_order[2*s +: 2] = 2'd3;
      end else if (w_order[2*s +: 2] > w_order[2*wq_slot +: 2]) begin
        w_next_order[2*s +: 2] = w_order[2*s +: 2] - 2'd1;
      end else begin
        w_next_order[2*s +: 2] = w_order[2*s +: 2];
      end
    end
  end

  assign slot_alloc_valid = wq_valid && wq_alloc && 32'(wq_flow) < NUM_FLOWS;
  assign slot_alloc_flow  = wq_flow;
  assign slot_alloc_slot  = wq_slot;

  // ==========================================================================
  // Frees by the writer
  // ==========================================================================

  // A make-room or disable request frees slots that tick and reader can also
  // change. It is checked in the cycle it arrives and applied one cycle
  // later, if neither a tick view nor a finished send of its flow came in
  // between. Otherwise the writer asks again.
  logic        in_window;
  logic        reader_meets;
  logic [11:0] f_states;
  logic [7:0]  f_order;
  logic [1:0]  f_send;
  logic [1:0]  f_last;
  logic [3:0]  f_live;
  logic [1:0]  f_oldest;
  logic        f_found;
  logic [2:0]  f_ready_count;
  logic        room_retry;
  logic        room_ok;
  logic        room_take;
  logic        disable_take;
  logic [3:0]  disable_mask;
  logic [2:0]  disable_drops;

  always_comb begin
    in_window = 1'b0;
    for (int i = 0; i < 3; i++) begin
      if (window_valid[i] && window_flow[i] == wq_flow) begin
        in_window = 1'b1;
      end
    end
  end

  // A send that starts changes no slot and keeps the record away from NONE,
  // so only a send that ends can change the writer's answer.
  assign reader_meets = rd_done_valid && rd_done_flow == wq_flow;

  always_comb begin
    f_states = '0;
    f_order  = '0;
    f_send   = '0;
    f_last   = '0;
    for (int f = 0; f < NUM_FLOWS; f++) begin
      f_states = f_states | (row_state[f] & {12{wq_rows[f]}});
      f_order  = f_order  | (row_order[f] & {8{wq_rows[f]}});
      f_send   = f_send   | (row_send[f]  & {2{wq_rows[f]}});
      f_last   = f_last   | (row_last[f]  & {2{wq_rows[f]}});
    end
  end

  always_comb begin
    f_ready_count = 3'd0;
    f_oldest      = 2'd0;
    f_found       = 1'b0;
    disable_drops = 3'd0;
    for (int s = 0; s < 4; s++) begin
      f_live[s]       = state_of(f_states, 2'(s)) != SLOT_FREE;
      disable_mask[s] = f_live[s] && state_of(f_states, 2'(s)) != SLOT_CHOSEN;
      if (state_of(f_states, 2'(s)) == SLOT_READY) begin
        f_ready_count = f_ready_count + 3'd1;
      end
      if (state_of(f_states, 2'(s)) == SLOT_FILLING || state_of(f_states, 2'(s)) == SLOT_READY) begin
        disable_drops = disable_drops + 3'd1;
      end
    end
    for (int s = 0; s < 4; s++) begin
      if (f_live[s] && (!f_found || f_order[2*s +: 2] < f_order[2*f_oldest +: 2])) begin
        f_oldest = 2'(s);
        f_found  = 1'b1;
      end
    end
  end

  // The oldest slot is freed only if it is still the one that the writer saw
  // and no FREE slot has appeared since.
  assign room_retry = in_window || reader_meets ||
                      (wq_room_need_slot && f_live != 4'hf) ||
                      !f_found || f_oldest != wq_room_slot;

  // The oldest slot may go when it is READY with a newer READY frame, or SENT
  // with two of them and no send pending.
  always_comb begin
    case (state_of(f_states, f_oldest))
      SLOT_READY: begin
        room_ok = f_ready_count >= 3'd2;
      end
      SLOT_SENT: begin
        room_ok = f_send == SEND_NONE && f_ready_count >= 3'd2;
      end
      default: begin
        room_ok = 1'b0;
      end
    endcase
  end

  assign room_take    = wq_valid && wq_room && !room_retry && room_ok;
  assign disable_take = wq_valid && wq_disable && !in_window && !reader_meets;

  // second cycle of a free
  logic                 free_valid;
  logic                 free_disable;
  logic                 free_room;
  logic [NUM_FLOWS-1:0] free_rows;
  logic [4:0]           free_flow;
  logic [3:0]           free_mask;
  logic [2:0]           free_drops;
  logic                 free_last;
  logic                 free_refused;
  logic                 free_conflict;
  logic                 free_apply;

  always_ff @(posedge clk) begin
    if (rst) begin
      free_valid   <= 1'b0;
      free_disable <= 1'b0;
      free_room    <= 1'b0;
    end else begin
      free_valid   <= room_take || disable_take;
      free_disable <= disable_take;
      free_room    <= wq_valid && wq_room;
    end
  end

  always_ff @(posedge clk) begin
    free_rows    <= wq_rows;
    free_flow    <= wq_flow;
    free_mask    <= disable_take ? disable_mask : 4'(1) << f_oldest;
    free_drops   <= disable_take ? disable_drops : 3'd1;
    free_last    <= disable_take || f_last == f_oldest;
    free_refused <= !room_retry && !room_ok;
  end

  assign free_conflict = (tk_view_valid && tk_view_flow == free_flow) ||
                         (rd_done_valid && rd_done_flow == free_flow);
  assign free_apply    = free_valid && !free_conflict;

  always_ff @(posedge clk) begin
    if (rst) begin
      room_resp_valid <= 1'b0;
      disable_done    <= 1'b0;
    end else begin
      room_resp_valid <= free_room;
      disable_done    <= free_apply && free_disable;
    end
  end

  always_ff @(posedge clk) begin
    room_resp_refused <= free_refused;
  end

  // ==========================================================================
  // Completion queue
  // ==========================================================================

  // Write responses return in order, so a frame's writes are all answered
  // once the response count reaches the count of its last burst. This also
  // covers the late writes of a frame dropped earlier from the same slot.
  localparam int END_DEPTH = 16;

  logic [4:0]  end_flow [END_DEPTH];
  logic [1:0]  end_slot [END_DEPTH];
  logic [15:0] end_seq  [END_DEPTH];
  logic [END_DEPTH-1:0] end_cancel;
  logic [3:0]  end_second;
  logic [3:0]  end_tail;
  logic [4:0]  end_count;
  logic [4:0]  written_count;
  logic        head_answered;
  logic        seq_behind;
  logic        cmp_accept;
  logic        cancel_now;
  logic        end_skip;
  logic        end_pop;

  // The head entry is kept in its own registers, loaded from the entry
  // behind it or from the write port, so that the checks on it start at
  // flops.
  logic [4:0]  head_flow;
  logic [1:0]  head_slot;
  logic [15:0] head_seq;
  logic        head_cancel;

  assign seq_behind = signed'(16'(wb_done_seq - head_seq)) < 16'sd0;
  assign cmp_accept = cmp_valid && cmp_ready;
  assign cancel_now = free_apply && free_disable;

  // a frame of a flow disabled since its end leaves without a stamp
  assign end_skip = end_count != 5'd0 && written_count != 5'd0 && head_cancel && !cmp_valid;
  assign end_pop  = cmp_accept || end_skip;

  always_ff @(posedge clk) begin
    if (rst) begin
      end_second    <= 4'd1;
      end_tail      <= '0;
      end_count     <= '0;
      written_count <= '0;
      head_answered <= 1'b0;
      cmp_valid     <= 1'b0;
      wq_end_full   <= 1'b0;
    end else begin
      if (wq_end_valid) begin
        end_tail <= end_tail + 4'd1;
      end
      if (end_pop) begin
        end_second <= end_second + 4'd1;
      end
      end_count     <= end_count + 5'(wq_end_valid) - 5'(end_pop);
      written_count <= written_count + 5'(iw_frame_written) - 5'(end_pop);
      wq_end_full   <= end_count + 5'(wq_end_valid) >= 5'(END_DEPTH - 6);
      if (end_pop) begin
        head_answered <= 1'b0;
      end else if (end_count != 5'd0 && !seq_behind) begin
        head_answered <= 1'b1;
      end
      cmp_valid <= !end_pop && end_count != 5'd0 && written_count != 5'd0 && !head_cancel &&
                   (head_answered || !seq_behind);
    end
  end

  // entries written as in the gated rows below
  for (genvar i = 0; i < END_DEPTH; i++) begin : gen_end
    logic end_load;
    logic end_clk;

    assign end_load = wq_end_valid && end_tail == 4'(i);

    fsync_clk_gate u_gate (
      .clk         (clk),
      .enable      (end_load),
      .test_enable (scan_en),
      .gated_clk   (end_clk)
    );

    always_ff @(posedge end_clk) begin
      {end_flow[i], end_slot[i], end_seq[i]} <= {wq_end_flow, wq_end_slot, wq_end_seq};
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < END_DEPTH; i++) begin
      if (wq_end_valid && end_tail == 4'(i)) begin
        end_cancel[i] <= 1'b0;
      end else if (cancel_now && end_flow[i] == free_flow) begin
        end_cancel[i] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (end_pop ? end_count == 5'd1 : end_count == 5'd0) begin
      head_flow   <= wq_end_flow;
      head_slot   <= wq_end_slot;
      head_seq    <= wq_end_seq;
      head_cancel <= 1'b0;
    end else if (end_pop) begin
      head_flow   <= end_flow[end_second];
      head_slot   <= end_slot[end_second];
      head_seq    <= end_seq[end_second];
      head_cancel <= end_cancel[end_second] || (cancel_now && end_flow[end_second] == free_flow);
    end else if (cancel_now && head_flow == free_flow) begin
      head_cancel <= 1'b1;
    end
  end

  assign cmp_flow = head_flow;
  assign cmp_slot = head_slot;

  // A stamp accepted in the cycle after its flow was disabled must not make
  // the freed slot READY again.
  logic [NUM_FLOWS-1:0] c_rows;

  assign c_rows = rows_of(cmp_accept && !head_cancel, head_flow);

  // ==========================================================================
  // Reader requests
  // ==========================================================================

  logic [NUM_FLOWS-1:0] s_rows;
  logic [NUM_FLOWS-1:0] d_rows;

  assign s_rows = rows_of(rd_start_valid, rd_start_flow);
  assign d_rows = rows_of(rd_done_valid, rd_done_flow);

  // ==========================================================================
  // Row updates
  // ==========================================================================

  // Tick, reader and writer never write the same slot of one flow in one
  // cycle (tick window, FREE and FILLING slots belong to the writer), so the
  // fixed order of application needs no chaining here.
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int f = 0; f < NUM_FLOWS; f++) begin
        row_state[f]      <= '0;
        row_open[f]       <= 1'b0;
        row_discard[f]    <= 1'b0;
        row_send[f]       <= SEND_NONE;
        row_last_valid[f] <= 1'b0;
      end
    end else begin
      for (int f = 0; f < NUM_FLOWS; f++) begin
        for (int s = 0; s < 4; s++) begin
          if (t_rows[f] && t_write[s]) begin
            row_state[f][3*s +: 3] <= t_next[3*s +: 3];
          end else if (w_rows[f] && w_write[s]) begin
            row_state[f][3*s +: 3] <= w_fill_state;
          end else if (free_apply && free_rows[f] && free_mask[s]) begin
            row_state[f][3*s +: 3] <= SLOT_FREE;
          end else if (c_rows[f] && cmp_slot == 2'(s)) begin
            row_state[f][3*s +: 3] <= SLOT_READY;
          end else if (d_rows[f] && row_send_slot[f] == 2'(s)) begin
            row_state[f][3*s +: 3] <= cr_flow_enable[f] ? SLOT_SENT : SLOT_FREE;
          end
        end

        if ((w_rows[f] && (wq_drop || wq_close)) || (free_apply && free_disable && free_rows[f])) begin
          row_open[f] <= 1'b0;
        end else if (w_rows[f] && wq_alloc) begin
          row_open[f] <= 1'b1;
        end

        if ((w_rows[f] && wq_alloc) || (free_apply && free_disable && free_rows[f])) begin
          row_discard[f] <= 1'b0;
        end else if (w_rows[f] && (wq_drop || wq_discard)) begin
          row_discard[f] <= 1'b1;
        end

        if (t_rows[f]) begin
          row_last_valid[f] <= 1'b1;
        end else if (free_apply && free_last && free_rows[f]) begin
          row_last_valid[f] <= 1'b0;
        end

        if (t_rows[f]) begin
          row_send[f] <= SEND_QUEUED;
        end else if (s_rows[f]) begin
          row_send[f] <= SEND_ACTIVE;
        end else if (d_rows[f]) begin
          row_send[f] <= SEND_NONE;
        end
      end
    end
  end

  // fields without reset
  always_ff @(posedge clk) begin
    for (int f = 0; f < NUM_FLOWS; f++) begin
      for (int s = 0; s < 4; s++) begin
        if (w_rows[f] && (wq_alloc || wq_slice) && wq_slot == 2'(s)) begin
          row_slices[f][7*s +: 7] <= wq_slices;
        end
      end
      if (w_rows[f] && wq_alloc) begin
        row_fill[f] <= wq_slot;
      end
      if (t_rows[f]) begin
        row_send_slot[f] <= tk_req_slot;
        row_repeat[f]    <= !t_new;
        row_last[f]      <= tk_req_slot;
      end
    end
  end

  // ==========================================================================
  // Gated rows
  // ==========================================================================

  // Each gated entry is written through a concatenation, which keeps its
  // array out of memory inference in synthesis. A memory with one write
  // clock per entry is left unmapped instead of being turned into flops.

  // allocation order
  for (genvar f = 0; f < NUM_FLOWS; f++) begin : gen_row_order
    logic row_order_load;
    logic row_order_clk;

    assign row_order_load = rst || (w_rows[f] && wq_alloc);

    fsync_clk_gate u_gate (
      .clk         (clk),
      .enable      (row_order_load),
      .test_enable (scan_en),
      .gated_clk   (row_order_clk)
    );

    always_ff @(posedge row_order_clk) begin
      {row_order[f]} <= rst ? 8'b11_10_01_00 : w_next_order;
    end
  end

  // write pointer
  for (genvar f = 0; f < NUM_FLOWS; f++) begin : gen_row_wp
    logic row_wp_load;
    logic row_wp_clk;

    assign row_wp_load = rst || (w_rows[f] && (wq_drop || wq_slice));

    fsync_clk_gate u_gate (
      .clk         (clk),
      .enable      (row_wp_load),
      .test_enable (scan_en),
      .gated_clk   (row_wp_clk)
    );

    always_ff @(posedge row_wp_clk) begin
      {row_wp[f]} <= rst ? '0 : wq_wp;
    end
  end

  // slot start units, one gate per slot
  for (genvar f = 0; f < NUM_FLOWS; f++) begin : gen_row_start
    for (genvar s = 0; s < 4; s++) begin : gen_slot
      logic row_start_load;
      logic row_start_clk;

      assign row_start_load = w_rows[f] && wq_alloc && wq_slot == 2'(s);

      fsync_clk_gate u_gate (
        .clk         (clk),
        .enable      (row_start_load),
        .test_enable (scan_en),
        .gated_clk   (row_start_clk)
      );

      always_ff @(posedge row_start_clk) begin
        {row_start[f][21*s +: 21]} <= wq_alloc_start;
      end
    end
  end

  // ==========================================================================
  // Events
  // ==========================================================================

  // Drop counts are added one cycle late. A sum above 7 is carried into
  // the next cycle, so no drop is lost.
  logic [2:0] tick_drops_q;
  logic [1:0] writer_drops_q;
  logic [2:0] free_drops_q;
  logic [3:0] drops_carry;
  logic [4:0] drops_sum;

  assign drops_sum = 5'(tick_drops_q) + 5'(writer_drops_q) + 5'(free_drops_q) + 5'(drops_carry);

  always_ff @(posedge clk) begin
    if (rst) begin
      ev_frame_ready    <= 1'b0;
      tick_drops_q      <= '0;
      writer_drops_q    <= '0;
      free_drops_q      <= '0;
      drops_carry       <= '0;
      ev_frames_dropped <= '0;
    end else begin
      ev_frame_ready    <= cmp_accept;
      tick_drops_q      <= t_hit ? t_dropped : 3'd0;
      writer_drops_q    <= (wq_valid && 32'(wq_flow) < NUM_FLOWS) ? w_dropped : 2'd0;
      free_drops_q      <= free_apply ? free_drops : 3'd0;
      drops_carry       <= (drops_sum > 5'd7) ? 4'(drops_sum - 5'd7) : 4'd0;
      ev_frames_dropped <= (drops_sum > 5'd7) ? 3'd7 : 3'(drops_sum);
    end
  end

  // ==========================================================================
  // Views
  // ==========================================================================

  // tick view, rank as the number of live slots allocated earlier
  logic [11:0] tv_states;
  logic [7:0]  tv_order;
  logic [4:0]  tv_flow;

  assign tv_flow   = clamp(tk_view_flow);
  assign tv_states = row_state[tv_flow];
  assign tv_order  = row_order[tv_flow];

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      logic [1:0] count;
      count = 2'd0;
      for (int t = 0; t < 4; t++) begin
        if (t != s && state_of(tv_states, 2'(t)) != SLOT_FREE && tv_order[2*t +: 2] < tv_order[2*s +: 2]) begin
          count = count + 2'd1;
        end
      end
      tk_view_rank[2*s +: 2] <= count;
    end
    tk_view_state      <= tv_states;
    tk_view_send       <= row_send[tv_flow];
    tk_view_last_valid <= row_last_valid[tv_flow];
    tk_view_last_slot  <= row_last[tv_flow];
  end

  // reader view
  logic [4:0]  rv_flow;
  logic [27:0] rv_slices;

  assign rv_flow        = clamp(rd_view_flow);
  assign rv_slices      = row_slices[rv_flow];
  assign rd_view_slot   = row_send_slot[rv_flow];
  assign rd_view_repeat = row_repeat[rv_flow];
  assign rd_view_slices = rv_slices[7*rd_view_slot +: 7];

  // writer view
  logic [11:0] vw_states;
  logic [7:0]  vw_order;
  logic [83:0] vw_start;
  logic [27:0] vw_slices;
  logic [21:0] vw_wp;
  logic        vw_open;
  logic [1:0]  vw_fill;
  logic        vw_discard;
  logic [3:0]  vw_live;
  logic [3:0]  vw_other;
  logic [3:0]  vw_oldest_hot;
  logic [3:0]  vw_first_hot;
  logic [3:0]  vw_oldest_pick;
  logic [3:0]  vw_first_pick;
  logic        vw_found;
  logic        vw_any;
  logic [20:0] vw_rp_other;
  logic [20:0] vw_read_ptr;

  always_comb begin
    vw_states  = '0;
    vw_order   = '0;
    vw_start   = '0;
    vw_slices  = '0;
    vw_wp      = '0;
    vw_open    = 1'b0;
    vw_fill    = '0;
    vw_discard = 1'b0;
    for (int f = 0; f < NUM_FLOWS; f++) begin
      vw_states  = vw_states  | (row_state[f]  & {12{wv_rows[f]}});
      vw_order   = vw_order   | (row_order[f]  & {8{wv_rows[f]}});
      vw_start   = vw_start   | (row_start[f]  & {84{wv_rows[f]}});
      vw_slices  = vw_slices  | (row_slices[f] & {28{wv_rows[f]}});
      vw_wp      = vw_wp      | (row_wp[f]     & {22{wv_rows[f]}});
      vw_open    = vw_open    | (row_open[f] && wv_rows[f]);
      vw_fill    = vw_fill    | (row_fill[f]   & {2{wv_rows[f]}});
      vw_discard = vw_discard | (row_discard[f] && wv_rows[f]);
    end
  end

  // The open frame is the newest, so the oldest live slot is the oldest
  // other one when there is one and the open one otherwise. Its start is the
  // read pointer of the room check. Every pair of slots is compared at once
  // to keep the start select close to the row select. The lower slot wins a
  // tie.
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      wv_free[s]  = state_of(vw_states, 2'(s)) == SLOT_FREE;
      vw_live[s]  = !wv_free[s];
      vw_other[s] = vw_live[s] && !(vw_open && vw_fill == 2'(s));
    end

    for (int s = 0; s < 4; s++) begin
      vw_oldest_hot[s] = vw_other[s];
      vw_first_hot[s]  = vw_live[s];
      for (int t = 0; t < 4; t++) begin
        if ((t < s && vw_order[2*t +: 2] <= vw_order[2*s +: 2]) || (t > s && vw_order[2*t +: 2] < vw_order[2*s +: 2])) begin
          vw_oldest_hot[s] = vw_oldest_hot[s] && !vw_other[t];
          vw_first_hot[s]  = vw_first_hot[s] && !vw_live[t];
        end
      end
    end
  end

  // slot 0 when none is live
  assign vw_found       = |vw_other;
  assign vw_any         = |vw_live;
  assign vw_oldest_pick = {vw_oldest_hot[3:1], vw_oldest_hot[0] || !vw_found};
  assign vw_first_pick  = {vw_first_hot[3:1], vw_first_hot[0] || !vw_any};

  always_comb begin
    vw_rp_other = '0;
    vw_read_ptr = '0;
    for (int s = 0; s < 4; s++) begin
      vw_rp_other = vw_rp_other | (vw_start[21*s +: 21] & {21{vw_oldest_pick[s]}});
      vw_read_ptr = vw_read_ptr | (vw_start[21*s +: 21] & {21{vw_first_pick[s]}});
    end
  end

  assign wv_wp          = vw_wp;
  assign wv_open        = vw_open;
  assign wv_open_slot   = vw_fill;
  assign wv_open_start  = vw_start[21*vw_fill +: 21];
  assign wv_open_slices = vw_slices[7*vw_fill +: 7];
  assign wv_live_other  = vw_found;
  assign wv_rp_other    = vw_rp_other;
  assign wv_oldest_slot = {vw_oldest_hot[3] || vw_oldest_hot[2], vw_oldest_hot[3] || vw_oldest_hot[1]};
  assign wv_read_ptr    = vw_read_ptr;
  assign wv_discard     = vw_discard;

  // register view
  logic [4:0] sv_flow;

  assign sv_flow = clamp(st_flow);

  always_ff @(posedge clk) begin
    st_status[11:0] <= row_state[sv_flow];
    st_status[12]   <= row_send[sv_flow] == SEND_QUEUED;
    st_status[13]   <= row_send[sv_flow] == SEND_ACTIVE;
  end

endmodule
