// ============================================================================
// fsync_slots.sv
// Frame slot table, pointers and send records
// ============================================================================

module fsync_slots #(
  parameter int NUM_FLOWS = 32
) (
  input  logic        clk,
  input  logic        rst,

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
  input  logic [4:0]  wv_flow,
  output logic [21:0] wv_wp,
  output logic        wv_open,
  output logic [1:0]  wv_open_slot,
  output logic [20:0] wv_open_start,
  output logic [6:0]  wv_open_slices,
  output logic [3:0]  wv_free,
  output logic        wv_live_other,
  output logic [20:0] wv_rp_other,
  output logic [1:0]  wv_oldest_slot,
  output logic        wv_discard,

  // writer requests
  input  logic        wq_valid,
  input  logic [4:0]  wq_flow,
  input  logic        wq_drop,
  input  logic        wq_drop_new,
  input  logic        wq_alloc,
  input  logic [1:0]  wq_alloc_slot,
  input  logic [20:0] wq_alloc_start,
  input  logic        wq_slice,
  input  logic [21:0] wq_wp,
  input  logic        wq_close,
  input  logic        wq_discard,
  input  logic        wq_room,
  input  logic [1:0]  wq_room_slot,
  input  logic        wq_room_need_slot,
  output logic        room_resp_valid,
  output logic        room_resp_refused,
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

  logic [2:0]  slot_state     [NUM_FLOWS][4];
  logic [20:0] slot_start     [NUM_FLOWS][4];
  logic [6:0]  slot_slices    [NUM_FLOWS][4];
  logic [1:0]  slot_order     [NUM_FLOWS][4];
  logic [21:0] flow_wp        [NUM_FLOWS];
  logic        flow_open      [NUM_FLOWS];
  logic [1:0]  flow_open_slot [NUM_FLOWS];
  logic        flow_discard   [NUM_FLOWS];
  logic [1:0]  send_state     [NUM_FLOWS];
  logic [1:0]  send_slot      [NUM_FLOWS];
  logic        send_repeat    [NUM_FLOWS];
  logic        last_valid     [NUM_FLOWS];
  logic [1:0]  last_slot      [NUM_FLOWS];

  function automatic logic in_range(input logic [4:0] flow);
    return 32'(flow) < NUM_FLOWS;
  endfunction

  // ==========================================================================
  // Tick request
  // ==========================================================================

  logic [2:0] tick_state [4];
  logic [3:0] tick_write;
  logic       tick_hit;
  logic [2:0] tick_dropped;
  logic [4:0] tk_flow;
  logic       tick_new;
  logic       tick_queued;
  logic       tick_free_last;

  assign tk_flow     = in_range(tk_req_flow) ? tk_req_flow : 5'd0;
  assign tick_hit    = tk_req_valid && in_range(tk_req_flow);
  assign tick_new    = tk_req_kind == TICK_NEW;
  assign tick_queued = send_state[tk_flow] == SEND_QUEUED;

  assign tick_free_last = tick_new && !tick_queued && last_valid[tk_flow] &&
                          slot_state[tk_flow][last_slot[tk_flow]] == SLOT_SENT;

  always_comb begin
    tick_write = 4'd0;
    for (int s = 0; s < 4; s++) begin
      tick_state[s] = SLOT_FREE;
      if (tick_new && tk_req_drop[s]) begin
        tick_write[s] = 1'b1;
      end
      if (tick_new && tick_queued && send_slot[tk_flow] == 2'(s)) begin
        tick_write[s] = 1'b1;
      end
      if (tick_free_last && last_slot[tk_flow] == 2'(s)) begin
        tick_write[s] = 1'b1;
      end
      if (tk_req_slot == 2'(s)) begin
        tick_write[s] = 1'b1;
        tick_state[s] = SLOT_CHOSEN;
      end
    end
  end

  assign tick_dropped = !tick_new ? 3'd0 :
                        3'(tk_req_drop[0]) + 3'(tk_req_drop[1]) + 3'(tk_req_drop[2]) +
                        3'(tk_req_drop[3]) + 3'(tick_queued);

  // ==========================================================================
  // Tick window
  // ==========================================================================

  // A room-making free must not change a flow between its tick view and its
  // tick request, so it is retried while the flow is in that window.
  logic       window_valid [3];
  logic [4:0] window_flow  [3];
  logic       in_window;

  assign window_valid[0] = tk_view_valid;
  assign window_flow[0]  = tk_view_flow;

  always_ff @(posedge clk) begin
    if (rst) begin
      window_valid[1] <= 1'b0;
      window_valid[2] <= 1'b0;
    end else begin
      window_valid[1] <= window_valid[0];
      window_valid[2] <= window_valid[1];
    end
  end

  always_ff @(posedge clk) begin
    window_flow[1] <= window_flow[0];
    window_flow[2] <= window_flow[1];
  end

  always_comb begin
    in_window = 1'b0;
    for (int i = 0; i < 3; i++) begin
      if (window_valid[i] && window_flow[i] == wq_flow) begin
        in_window = 1'b1;
      end
    end
  end

  // ==========================================================================
  // Writer request
  // ==========================================================================

  logic [4:0] w_flow;
  logic       w_hit;
  logic       w_drop;
  logic [1:0] w_open_slot;
  logic [1:0] w_slice_slot;
  logic [3:0] w_live;
  logic [1:0] w_oldest;
  logic       w_oldest_found;
  logic [2:0] w_ready_count;
  logic       room_retry;
  logic       room_ok;
  logic       room_free;

  assign w_flow       = in_range(wq_flow) ? wq_flow : 5'd0;
  assign w_hit        = wq_valid && in_range(wq_flow);
  assign w_open_slot  = flow_open_slot[w_flow];
  assign w_drop       = w_hit && wq_drop && flow_open[w_flow];
  assign w_slice_slot = wq_alloc ? wq_alloc_slot : w_open_slot;

  always_comb begin
    w_ready_count  = 3'd0;
    w_oldest       = 2'd0;
    w_oldest_found = 1'b0;
    for (int s = 0; s < 4; s++) begin
      w_live[s] = slot_state[w_flow][s] != SLOT_FREE;
      if (slot_state[w_flow][s] == SLOT_READY) begin
        w_ready_count = w_ready_count + 3'd1;
      end
    end
    for (int s = 0; s < 4; s++) begin
      if (w_live[s] && (!w_oldest_found || slot_order[w_flow][s] < slot_order[w_flow][w_oldest])) begin
        w_oldest       = 2'(s);
        w_oldest_found = 1'b1;
      end
    end
  end

  // The oldest slot is freed only if it is still the one that the writer saw
  // and no FREE slot has appeared since. Otherwise the writer looks again.
  assign room_retry = in_window ||
                      (rd_start_valid && rd_start_flow == wq_flow) ||
                      (rd_done_valid && rd_done_flow == wq_flow) ||
                      (wq_room_need_slot && w_live != 4'hf) ||
                      !w_oldest_found ||
                      w_oldest != wq_room_slot;

  // the oldest is READY with a newer READY frame, or SENT with two of them
  always_comb begin
    case (slot_state[w_flow][w_oldest])
      SLOT_READY: begin
        room_ok = w_ready_count >= 3'd2;
      end
      SLOT_SENT: begin
        room_ok = send_state[w_flow] == SEND_NONE && w_ready_count >= 3'd2;
      end
      default: begin
        room_ok = 1'b0;
      end
    endcase
  end

  assign room_free = w_hit && wq_room && !room_retry && room_ok;

  always_ff @(posedge clk) begin
    if (rst) begin
      room_resp_valid <= 1'b0;
    end else begin
      room_resp_valid <= wq_valid && wq_room;
    end
  end

  always_ff @(posedge clk) begin
    room_resp_refused <= !room_retry && !room_ok;
  end

  assign slot_alloc_valid = w_hit && wq_alloc;
  assign slot_alloc_flow  = wq_flow;
  assign slot_alloc_slot  = wq_alloc_slot;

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
  logic [3:0]  end_head;
  logic [3:0]  end_tail;
  logic [4:0]  end_count;
  logic [4:0]  written_count;
  logic        head_answered;
  logic        seq_behind;
  logic        cmp_accept;

  assign seq_behind = signed'(16'(wb_done_seq - end_seq[end_head])) < 16'sd0;
  assign cmp_accept = cmp_valid && cmp_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      end_head      <= '0;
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
      if (cmp_accept) begin
        end_head <= end_head + 4'd1;
      end
      end_count     <= end_count + 5'(wq_end_valid) - 5'(cmp_accept);
      written_count <= written_count + 5'(iw_frame_written) - 5'(cmp_accept);
      wq_end_full   <= end_count + 5'(wq_end_valid) >= 5'(END_DEPTH - 6);
      if (cmp_accept) begin
        head_answered <= 1'b0;
      end else if (end_count != 5'd0 && !seq_behind) begin
        head_answered <= 1'b1;
      end
      cmp_valid <= !cmp_accept && end_count != 5'd0 && written_count != 5'd0 &&
                   (head_answered || !seq_behind);
    end
  end

  always_ff @(posedge clk) begin
    if (wq_end_valid) begin
      end_flow[end_tail] <= wq_end_flow;
      end_slot[end_tail] <= wq_end_slot;
      end_seq[end_tail]  <= wq_end_seq;
    end
  end

  assign cmp_flow = end_flow[end_head];
  assign cmp_slot = end_slot[end_head];

  // ==========================================================================
  // State update
  // ==========================================================================

  // Tick, reader and writer never write the same field of one flow in one
  // cycle (tick window, FREE and FILLING slots are the writer's), so the
  // fixed order of application needs no chaining here.
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int f = 0; f < NUM_FLOWS; f++) begin
        for (int s = 0; s < 4; s++) begin
          slot_state[f][s] <= SLOT_FREE;
          slot_order[f][s] <= 2'(s);
        end
        flow_wp[f]      <= '0;
        flow_open[f]    <= 1'b0;
        flow_discard[f] <= 1'b0;
        send_state[f]   <= SEND_NONE;
        last_valid[f]   <= 1'b0;
      end
    end else begin
      for (int f = 0; f < NUM_FLOWS; f++) begin
        for (int s = 0; s < 4; s++) begin
          if (tick_hit && tk_req_flow == 5'(f) && tick_write[s]) begin
            slot_state[f][s] <= tick_state[s];
          end else if (w_drop && wq_flow == 5'(f) && w_open_slot == 2'(s)) begin
            slot_state[f][s] <= SLOT_FREE;
          end else if (w_hit && wq_flow == 5'(f) && wq_alloc && wq_alloc_slot == 2'(s)) begin
            slot_state[f][s] <= SLOT_FILLING;
          end else if (room_free && wq_flow == 5'(f) && w_oldest == 2'(s)) begin
            slot_state[f][s] <= SLOT_FREE;
          end else if (cmp_accept && cmp_flow == 5'(f) && cmp_slot == 2'(s)) begin
            slot_state[f][s] <= SLOT_READY;
          end else if (rd_done_valid && rd_done_flow == 5'(f) && send_slot[f] == 2'(s)) begin
            slot_state[f][s] <= SLOT_SENT;
          end

          // allocation order, the new slot becomes the newest
          if (w_hit && wq_flow == 5'(f) && wq_alloc) begin
            if (wq_alloc_slot == 2'(s)) begin
              slot_order[f][s] <= 2'd3;
            end else if (slot_order[f][s] > slot_order[f][wq_alloc_slot]) begin
              slot_order[f][s] <= slot_order[f][s] - 2'd1;
            end
          end
        end

        // pointers and the open frame
        if (w_hit && wq_flow == 5'(f)) begin
          if (w_drop) begin
            flow_wp[f]      <= {1'b0, slot_start[f][w_open_slot]};
            flow_open[f]    <= 1'b0;
            flow_discard[f] <= 1'b1;
          end
          if (wq_alloc) begin
            flow_open[f]    <= 1'b1;
            flow_discard[f] <= 1'b0;
          end
          if (wq_slice) begin
            flow_wp[f] <= wq_wp;
          end
          if (wq_close) begin
            flow_open[f] <= 1'b0;
          end
          if (wq_discard) begin
            flow_discard[f] <= 1'b1;
          end
          if (room_free && last_slot[f] == w_oldest) begin
            last_valid[f] <= 1'b0;
          end
        end

        // send record
        if (tick_hit && tk_req_flow == 5'(f)) begin
          send_state[f] <= SEND_QUEUED;
          last_valid[f] <= 1'b1;
        end else if (rd_start_valid && rd_start_flow == 5'(f)) begin
          send_state[f] <= SEND_ACTIVE;
        end else if (rd_done_valid && rd_done_flow == 5'(f)) begin
          send_state[f] <= SEND_NONE;
        end
      end
    end
  end

  // fields without reset
  always_ff @(posedge clk) begin
    for (int f = 0; f < NUM_FLOWS; f++) begin
      for (int s = 0; s < 4; s++) begin
        if (w_hit && wq_flow == 5'(f) && wq_alloc && wq_alloc_slot == 2'(s)) begin
          slot_start[f][s]  <= wq_alloc_start;
          slot_slices[f][s] <= 7'(wq_slice);
        end else if (w_hit && wq_flow == 5'(f) && wq_slice && w_slice_slot == 2'(s)) begin
          slot_slices[f][s] <= slot_slices[f][s] + 7'd1;
        end
      end
      if (w_hit && wq_flow == 5'(f) && wq_alloc) begin
        flow_open_slot[f] <= wq_alloc_slot;
      end
      if (tick_hit && tk_req_flow == 5'(f)) begin
        send_slot[f]   <= tk_req_slot;
        send_repeat[f] <= !tick_new;
        last_slot[f]   <= tk_req_slot;
      end
    end
  end

  // ==========================================================================
  // Events
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      ev_frame_ready    <= 1'b0;
      ev_frames_dropped <= '0;
    end else begin
      ev_frame_ready    <= cmp_accept;
      ev_frames_dropped <= (tick_hit ? tick_dropped : 3'd0) + 3'(w_drop) +
                           3'(w_hit && wq_drop_new) + 3'(room_free);
    end
  end

  // ==========================================================================
  // Views
  // ==========================================================================

  // rank is the number of the flow's live slots allocated earlier
  function automatic logic [1:0] older_live(input logic [4:0] flow, input int slot);
    logic [1:0] count;
    count = 2'd0;
    for (int t = 0; t < 4; t++) begin
      if (t != slot && slot_state[flow][t] != SLOT_FREE && slot_order[flow][t] < slot_order[flow][slot]) begin
        count = count + 2'd1;
      end
    end
    return count;
  endfunction

  // tick view
  logic [4:0] tv_flow;

  assign tv_flow = in_range(tk_view_flow) ? tk_view_flow : 5'd0;

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      tk_view_state[3*s +: 3] <= slot_state[tv_flow][s];
      tk_view_rank[2*s +: 2]  <= older_live(tv_flow, s);
    end
    tk_view_send       <= send_state[tv_flow];
    tk_view_last_valid <= last_valid[tv_flow];
    tk_view_last_slot  <= last_slot[tv_flow];
  end

  // reader view
  logic [4:0] rv_flow;

  assign rv_flow        = in_range(rd_view_flow) ? rd_view_flow : 5'd0;
  assign rd_view_slot   = send_slot[rv_flow];
  assign rd_view_repeat = send_repeat[rv_flow];
  assign rd_view_slices = slot_slices[rv_flow][send_slot[rv_flow]];

  // writer view
  logic [4:0] vw_flow;
  logic [3:0] vw_other;
  logic       vw_found;
  logic [1:0] vw_oldest;

  assign vw_flow = in_range(wv_flow) ? wv_flow : 5'd0;

  always_comb begin
    vw_found  = 1'b0;
    vw_oldest = 2'd0;
    for (int s = 0; s < 4; s++) begin
      wv_free[s]  = slot_state[vw_flow][s] == SLOT_FREE;
      vw_other[s] = !wv_free[s] && !(flow_open[vw_flow] && flow_open_slot[vw_flow] == 2'(s));
    end
    for (int s = 0; s < 4; s++) begin
      if (vw_other[s] && (!vw_found || slot_order[vw_flow][s] < slot_order[vw_flow][vw_oldest])) begin
        vw_oldest = 2'(s);
        vw_found  = 1'b1;
      end
    end
  end

  assign wv_wp          = flow_wp[vw_flow];
  assign wv_open        = flow_open[vw_flow];
  assign wv_open_slot   = flow_open_slot[vw_flow];
  assign wv_open_start  = slot_start[vw_flow][flow_open_slot[vw_flow]];
  assign wv_open_slices = slot_slices[vw_flow][flow_open_slot[vw_flow]];
  assign wv_live_other  = vw_found;
  assign wv_rp_other    = slot_start[vw_flow][vw_oldest];
  assign wv_oldest_slot = vw_oldest;
  assign wv_discard     = flow_discard[vw_flow];

  // register view
  logic [4:0] sv_flow;

  assign sv_flow = in_range(st_flow) ? st_flow : 5'd0;

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      st_status[3*s +: 3] <= slot_state[sv_flow][s];
    end
    st_status[12] <= send_state[sv_flow] == SEND_QUEUED;
    st_status[13] <= send_state[sv_flow] == SEND_ACTIVE;
  end

endmodule
