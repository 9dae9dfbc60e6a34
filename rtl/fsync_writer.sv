// ============================================================================
// fsync_writer.sv
// Slice writer, allocator and memory write channels
// ============================================================================

module fsync_writer #(
  parameter int NUM_FLOWS = 32
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // ring settings
  input  logic [39:6]  cr_ring_base,
  input  logic [4:0]   cr_ring_log2,
  input  logic [31:0]  cr_flow_enable,

  // crossing buffer
  input  logic         xb_hold,
  output logic         xb_flush_done,
  input  logic [7:0]   xb_wr_ptr,
  output logic [6:0]   xb_scan_base,
  output logic         xb_scan_advance,
  input  logic [15:0]  xb_scan_side,
  input  logic         xb_scan_next_abort,
  output logic         xb_rd_en,
  output logic [6:0]   xb_rd_addr,
  input  logic [255:0] xb_rd_data,
  output logic [7:0]   xb_free_ptr,

  // slot table view
  output logic [NUM_FLOWS-1:0] wv_rows,
  input  logic [21:0]  wv_wp,
  input  logic         wv_open,
  input  logic [1:0]   wv_open_slot,
  input  logic [20:0]  wv_open_start,
  input  logic [6:0]   wv_open_slices,
  input  logic [3:0]   wv_free,
  input  logic         wv_live_other,
  input  logic [20:0]  wv_rp_other,
  input  logic [1:0]   wv_oldest_slot,
  input  logic [20:0]  wv_read_ptr,
  input  logic         wv_discard,

  // slot table requests
  output logic         wq_valid,
  output logic [4:0]   wq_flow,
  output logic [NUM_FLOWS-1:0] wq_rows,
  output logic [1:0]   wq_slot,
  output logic         wq_drop,
  output logic         wq_drop_uncounted,
  output logic         wq_drop_new,
  output logic         wq_alloc,
  output logic [20:0]  wq_alloc_start,
  output logic         wq_slice,
  output logic [6:0]   wq_slices,
  output logic [21:0]  wq_wp,
  output logic         wq_close,
  output logic         wq_discard,
  output logic         wq_room,
  output logic [1:0]   wq_room_slot,
  output logic         wq_room_need_slot,
  output logic         wq_disable,
  input  logic         room_resp_valid,
  input  logic         room_resp_refused,
  input  logic         disable_done,
  output logic         wq_end_valid,
  output logic [4:0]   wq_end_flow,
  output logic [1:0]   wq_end_slot,
  output logic [15:0]  wq_end_seq,
  input  logic         wq_end_full,
  output logic [15:0]  wb_done_seq,

  // index write queue
  output logic         iw_valid,
  output logic [1:0]   iw_bank,
  output logic [10:0]  iw_row,
  output logic [38:0]  iw_data,
  output logic         iw_frame_end,
  input  logic [3:0]   iw_space,

  // memory write channels
  output logic [39:0]  mem_awaddr,
  output logic [7:0]   mem_awlen,
  output logic         mem_awvalid,
  input  logic         mem_awready,
  output logic [255:0] mem_wdata,
  output logic [31:0]  mem_wstrb,
  output logic         mem_wlast,
  output logic         mem_wvalid,
  input  logic         mem_wready,
  input  logic [1:0]   mem_bresp,
  input  logic         mem_bvalid,
  output logic         mem_bready,

  // events
  output logic         ev_slice,
  output logic         ev_protocol_error,
  output logic         ev_mem_werr
);

  import fsync_pkg::*;

  localparam int AW_DEPTH    = 8;
  localparam int DESC_DEPTH  = 32;

  typedef struct packed {
    logic [21:0] wp;
    logic        open;
    logic [1:0]  open_slot;
    logic [20:0] open_start;
    logic [6:0]  open_slices;
    logic [3:0]  free;
    logic        live_other;
    logic [20:0] rp_other;
    logic [1:0]  oldest;
    logic        discard;
  } flow_view_t;

  typedef struct packed {
    logic [4:0]  flow;
    logic        sof;
    logic        eof;
    logic        frame_first;
    logic        frame_last;
    logic [4:0]  bytes_m1;
    logic        abort_mark;
    logic        next_abort;
    logic [7:0]  index;
  } entry_t;

  function automatic logic [NUM_FLOWS-1:0] rows_of(input logic valid, input logic [4:0] flow);
    logic [NUM_FLOWS-1:0] rows;
    for (int f = 0; f < NUM_FLOWS; f++) begin
      rows[f] = valid && flow == 5'(f);
    end
    return rows;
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
  // Settings
  // ==========================================================================

  logic [21:0] ring_limit;
  logic [6:0]  base_beat;
  logic [39:6] ring_base;
  logic [39:32] ring_base_next;
  logic [4:0]  ring_log2;
  logic        settings_load;
  logic        settings_clk;

  // Local copies of the ring settings keep the register block out of the
  // address paths. The settings change only while every flow is disabled,
  // so the copies follow them only then. The gated clock also keeps
  // synthesis from merging them with the read side's copies.
  assign settings_load = cr_flow_enable == 32'd0;

  fsync_clk_gate u_gate_settings (.clk(clk), .enable(settings_load), .test_enable(scan_en),
                                  .gated_clk(settings_clk));

  always_ff @(posedge settings_clk) begin
    ring_base      <= cr_ring_base;
    ring_base_next <= cr_ring_base[39:32] + 8'd1;
    ring_log2      <= cr_ring_log2;
    ring_limit     <= (22'd1 << cr_ring_log2) - 22'(SLICE_RESERVE);
    base_beat      <= {cr_ring_base[11:6], 1'b0};
  end

  // ==========================================================================
  // Flush after a reset of the rx side
  // ==========================================================================

  typedef enum logic [2:0] {
    FL_RUN,
    FL_DRAIN,
    FL_DROP,
    FL_WAIT,
    FL_DONE
  } flush_state_t;

  flush_state_t flush_state;
  logic [4:0]   drop_flow;
  logic         pipe_empty;
  logic         writes_idle;
  logic         clear_path;

  always_ff @(posedge clk) begin
    if (rst) begin
      flush_state <= FL_DONE;
      drop_flow   <= '0;
    end else begin
      case (flush_state)
        FL_RUN: begin
          if (xb_hold) begin
            flush_state <= FL_DRAIN;
          end
        end
        FL_DRAIN: begin
          drop_flow <= '0;
          if (pipe_empty) begin
            flush_state <= FL_DROP;
          end
        end
        FL_DROP: begin
          drop_flow <= drop_flow + 5'd1;
          if (32'(drop_flow) == NUM_FLOWS - 1) begin
            flush_state <= FL_WAIT;
          end
        end
        FL_WAIT: begin
          if (writes_idle) begin
            flush_state <= FL_DONE;
          end
        end
        default: begin
          if (!xb_hold) begin
            flush_state <= FL_RUN;
          end
        end
      endcase
    end
  end

  assign xb_flush_done = flush_state == FL_DONE;
  assign clear_path    = rst || flush_state == FL_DONE;

  // ==========================================================================
  // Scan of the sideband
  // ==========================================================================

  logic [7:0] scan_ptr;
  logic [7:0] scan_next;
  logic [7:0] scan_base;
  logic       scan_advance;
  logic [7:0] scan_avail;
  logic       scan_entry_ends;
  logic       scan_ready;
  logic       credits_ok;
  logic       admit;
  logic       replay;
  logic [7:0] replay_index;
  logic       replay_q;
  logic [7:0] replay_index_q;
  logic       disable_hold;
  logic       disable_hold_q;

  logic [3:0] aw_count;
  logic [5:0] desc_count;
  logic       aw_stage_valid;

  logic       e0_valid;
  entry_t     e0;
  logic       e1_valid;
  entry_t     e1;
  logic       e3_valid;

  // The crossing buffer registers the sideband of entry scan_base plus
  // scan_advance, so scan_ptr names the entry whose sideband is visible now.
  // Only the advance depends on this cycle's admission.
  assign xb_scan_base    = scan_base[6:0];
  assign xb_scan_advance = scan_advance;
  assign scan_entry_ends = xb_scan_side[SIDE_EOF] || xb_scan_side[SIDE_ABORT];

  // A beat that does not end its slice waits for the next entry, so that a
  // following abort mark is known before its burst is closed.
  assign scan_ready = scan_avail >= 8'd2 || (scan_avail == 8'd1 && scan_entry_ends);

  // Room in the crossing buffer and in the queues behind the allocator is
  // counted one cycle early, so the sideband read select starts at flops.
  // The credits then cover one more entry in flight.
  always_ff @(posedge clk) begin
    if (clear_path) begin
      scan_avail <= '0;
      credits_ok <= 1'b0;
    end else begin
      scan_avail <= scan_advance ? xb_wr_ptr + ~scan_base : xb_wr_ptr - scan_base;
      credits_ok <= aw_count < 4'(AW_DEPTH - 5) &&
                    desc_count <= 6'(DESC_DEPTH - 5) &&
                    iw_space >= 4'd5 &&
                    !wq_end_full;
    end
  end

  // A replay rewinds the scan one cycle after the allocator asks for it,
  // which keeps the allocator loop out of the sideband read path.
  assign admit = flush_state == FL_RUN && !xb_hold && scan_ready && credits_ok && !replay_q && !disable_hold_q;

  always_ff @(posedge clk) begin
    if (clear_path) begin
      replay_q <= 1'b0;
    end else begin
      replay_q <= replay;
    end
  end

  always_ff @(posedge clk) begin
    replay_index_q <= replay_index;
  end

  always_comb begin
    if (clear_path) begin
      scan_base = '0;
    end else if (replay_q) begin
      scan_base = replay_index_q;
    end else begin
      scan_base = scan_ptr;
    end
  end

  assign scan_advance = !clear_path && admit;
  assign scan_next    = scan_base + 8'(scan_advance);

  always_ff @(posedge clk) begin
    scan_ptr <= scan_next;
  end

  // A sideband word is used only once the synchronized write pointer shows
  // its entry. The timing constraint of the crossing relies on this.
  always_ff @(posedge clk) begin
    if (checks_on && !rst) begin
      assert (!admit || scan_avail != 8'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (clear_path || replay) begin
      e0_valid <= 1'b0;
    end else begin
      e0_valid <= admit;
    end
  end

  always_ff @(posedge clk) begin
    e0.flow        <= xb_scan_side[SIDE_FLOW +: FLOW_BITS];
    e0.sof         <= xb_scan_side[SIDE_SOF];
    e0.eof         <= xb_scan_side[SIDE_EOF];
    e0.frame_first <= xb_scan_side[SIDE_FRAME_FIRST];
    e0.frame_last  <= xb_scan_side[SIDE_FRAME_LAST];
    e0.bytes_m1    <= xb_scan_side[SIDE_BYTES +: 5];
    e0.abort_mark  <= xb_scan_side[SIDE_ABORT];
    e0.next_abort  <= xb_scan_next_abort;
    e0.index       <= scan_ptr;
  end

  // ==========================================================================
  // Flow view, one cycle ahead of the allocator
  // ==========================================================================

  flow_view_t slots_view;
  flow_view_t view;
  flow_view_t post_view;
  flow_view_t e3_post;
  logic [4:0] e3_flow;

  // The slot table selects the row of the view with a one-hot vector from
  // flops. The flush walks the flows through the same view to find open
  // frames.
  always_ff @(posedge clk) begin
    if (flush_state == FL_DRAIN && pipe_empty) begin
      wv_rows <= NUM_FLOWS'(1);
    end else if (flush_state == FL_DROP) begin
      wv_rows <= wv_rows << 1;
    end else begin
      wv_rows <= rows_of(1'b1, xb_scan_side[SIDE_FLOW +: FLOW_BITS]);
    end
  end

  assign slots_view.wp          = wv_wp;
  assign slots_view.open        = wv_open;
  assign slots_view.open_slot   = wv_open_slot;
  assign slots_view.open_start  = wv_open_start;
  assign slots_view.open_slices = wv_open_slices;
  assign slots_view.free        = wv_free;
  assign slots_view.live_other  = wv_live_other;
  assign slots_view.rp_other    = wv_rp_other;
  assign slots_view.oldest      = wv_oldest_slot;
  assign slots_view.discard     = wv_discard;

  // room for a start at wp and at unit 0
  typedef struct packed {
    logic at_pointer;
    logic at_zero;
  } room_t;

  // {a < b, a == b} as a tree of bit pairs
  function automatic logic [1:0] compare_tree(input logic [15:0] a, input logic [15:0] b);
    logic [15:0] less;
    logic [15:0] equal;

    less  = ~a & b;
    equal = ~(a ^ b);
    for (int span = 1; span < 16; span = span * 2) begin
      for (int i = 0; i < 16; i = i + 2 * span) begin
        less[i]  = less[i + span] || (equal[i + span] && less[i]);
        equal[i] = equal[i + span] && equal[i];
      end
    end
    return {less[0], equal[0]};
  endfunction

  // The slice reserve is 2^12 units, so it adds only to the upper ten bits
  // of wp (reserve_high), and one compare of the low twelve bits serves both
  // tests.
  localparam int RESERVE_BITS = $clog2(SLICE_RESERVE);

  function automatic room_t room_at(input logic [21:0] wp, input logic [9:0] reserve_high,
                                    input logic [20:0] read_ptr);
    room_t      result;
    logic [9:0] wp_high;
    logic [9:0] read_high;
    logic [1:0] low;
    logic [1:0] high;
    logic [1:0] reserve;
    logic       wrapped;
    logic       clear_ahead;
    logic       clear_low;

    wp_high      = wp[21:RESERVE_BITS];
    read_high    = 10'(read_ptr[20:RESERVE_BITS]);
    low          = compare_tree(16'(wp[RESERVE_BITS-1:0]), 16'(read_ptr[RESERVE_BITS-1:0]));
    high         = compare_tree(16'(wp_high), 16'(read_high));
    reserve      = compare_tree(16'(reserve_high), 16'(read_high));

    wrapped     = high[1] || (high[0] && low[1]);
    clear_ahead = reserve[1] || (reserve[0] && low[1]);
    clear_low   = read_ptr > 21'(SLICE_RESERVE);

    result.at_pointer = !wrapped || clear_ahead;
    result.at_zero    = !wrapped && clear_low;
    return result;
  endfunction

  if (SLICE_RESERVE != 1 << RESERVE_BITS) begin : g_reserve_check
    $error("room_at needs a slice reserve of 2^12 units");
  end

  // The request in e3 reaches the table only at the next edge, so its result
  // replaces the table's view of the same flow here. The select is formed a
  // cycle ahead. The room check reads the start of the flow's oldest live
  // frame, which the table and the request in e3 provide ready-made. A first
  // slice of a flow with no other live frame needs no read pointer. The upper
  // bits of wp plus the reserve are formed here, since wp arrives early.
  logic        view_bypass;
  logic [20:0] view_read_ptr;
  logic [20:0] post_read_ptr;
  logic [9:0]  view_reserve_high;
  room_t       post_room;
  logic        view_fits;
  logic        post_fits;

  always_ff @(posedge clk) begin
    view              <= view_bypass ? e3_post : slots_view;
    view_read_ptr     <= view_bypass ? post_read_ptr : wv_read_ptr;
    view_reserve_high <= (view_bypass ? e3_post.wp[21:RESERVE_BITS] : wv_wp[21:RESERVE_BITS]) + 10'd1;
    view_fits         <= view_bypass ? post_fits : wv_wp <= ring_limit;
  end

  always_ff @(posedge clk) begin
    if (clear_path || replay) begin
      e1_valid <= 1'b0;
    end else begin
      e1_valid <= e0_valid;
    end
  end

  always_ff @(posedge clk) begin
    e1 <= e0;
  end

  // ==========================================================================
  // Allocator
  // ==========================================================================

  // slice in progress
  typedef enum logic [1:0] {
    SL_IDLE,
    SL_WRITE,
    SL_SKIP
  } slice_mode_t;

  slice_mode_t slice_mode;
  logic        slice_busy;
  logic [4:0]  slice_flow;
  logic [1:0]  slice_slot;
  logic [5:0]  slice_number;
  logic [20:0] slice_start;
  logic [12:0] slice_beats;
  logic [21:0] slice_beat_addr;
  logic        slice_opened_frame;
  logic        slice_drop_pending;
  logic        slice_proto_counted;
  logic        refused;

  // same-flow bypass
  flow_view_t  v;
  logic        bypass;
  logic        flow_ok;
  logic        flow_enabled;

  assign v            = bypass ? e3_post : view;
  assign flow_ok      = 32'(e1.flow) < NUM_FLOWS;
  assign flow_enabled = cr_flow_enable[e1.flow];

  // start decision loop
  typedef struct packed {
    logic        room_ok;
    logic [20:0] start_unit;
  } start_check_t;

  function automatic start_check_t start_check(input logic [21:0] wp, input logic fits_end,
                                               input room_t room, input logic first_alone);
    start_check_t result;

    result.start_unit = fits_end ? wp[20:0] : 21'd0;
    if (first_alone) begin
      result.room_ok = 1'b1;
    end else if (fits_end) begin
      result.room_ok = room.at_pointer;
    end else begin
      result.room_ok = room.at_zero;
    end
    return result;
  endfunction

  // The check runs on the table's view and on the bypassed request at once,
  // so the bypass select follows them. For the bypassed request the room
  // against the read pointer comes from a flop, and for both the fit below
  // the ring limit does.
  start_check_t check_view;
  start_check_t check_post;
  start_check_t check;
  logic [21:0]  wp_next_unit;
  logic         fits_end;
  logic [20:0]  start_unit;
  logic         room_ok;
  logic         slot_ok;

  assign check_view   = start_check(view.wp, view_fits, room_at(view.wp, view_reserve_high, view_read_ptr),
                                    e1.frame_first && !view.live_other);
  assign check_post   = start_check(e3_post.wp, post_fits, post_room, e1.frame_first && !e3_post.live_other);
  assign check        = bypass ? check_post : check_view;
  assign fits_end     = bypass ? post_fits : view_fits;
  assign start_unit   = check.start_unit;
  assign room_ok      = check.room_ok;
  assign wp_next_unit = v.wp + 22'd1;
  assign slot_ok      = !e1.frame_first || v.free != 4'd0;

  // decision for one entry
  logic        d_slow;
  logic        d_write;
  logic        d_drop;
  logic        d_drop_uncounted;
  logic        d_drop_new;
  logic        d_drop_later;
  logic        d_alloc;
  logic [1:0]  d_alloc_slot;
  logic        d_start;
  logic        d_commit;
  logic        d_close;
  logic        d_discard;
  logic        d_room;
  logic        d_proto;
  logic        d_update;
  slice_mode_t d_mode;
  logic [1:0]  free_first;

  always_comb begin
    free_first = 2'd3;
    for (int s = 3; s >= 0; s--) begin
      if (v.free[s]) begin
        free_first = 2'(s);
      end
    end
  end

  always_comb begin
    d_slow           = 1'b0;
    d_write          = 1'b0;
    d_drop           = 1'b0;
    d_drop_uncounted = 1'b0;
    d_drop_new       = 1'b0;
    d_drop_later     = 1'b0;
    d_alloc          = 1'b0;
    d_start          = 1'b0;
    d_commit         = 1'b0;
    d_close          = 1'b0;
    d_discard        = 1'b0;
    d_room           = 1'b0;
    d_proto          = 1'b0;
    d_mode           = slice_mode;

    if (e1.abort_mark) begin
      // protocol error, the frame of the slice is dropped; a slice that its
      // start entry already counted as a protocol error is not counted again
      d_proto = e1.sof || !slice_proto_counted;
      d_mode  = SL_IDLE;
      if (flow_ok && flow_enabled) begin
        d_drop    = v.open;
        d_discard = !v.open;

        // A fault after the first beat of a frame's first slice ends a frame
        // that this slice opened, so the frame was never stored and its drop
        // is not counted.
        d_drop_uncounted = v.open && !e1.sof && slice_busy && slice_opened_frame;
      end
    end else if (e1.sof) begin
      d_mode = e1.eof ? SL_IDLE : SL_SKIP;
      if (!flow_ok) begin
        d_write = 1'b0;
      end else if (!flow_enabled) begin
        // slices of a disabled flow are not stored, each frame counts as dropped
        d_drop_new   = e1.frame_first && e1.eof;
        d_drop_later = e1.frame_first && !e1.eof;
      end else if (e1.frame_first && v.open) begin
        // new first slice before the last one, drop and look again
        d_slow = 1'b1;
        d_drop = 1'b1;
      end else if (!e1.frame_first && v.discard) begin
        d_write = 1'b0;
      end else if (!e1.frame_first && !v.open) begin
        d_proto   = 1'b1;
        d_discard = 1'b1;
      end else if (!e1.frame_first && v.open_slices == 7'(SLICES_PER_FRAME)) begin
        d_drop = 1'b1;
      end else if (room_ok && slot_ok) begin
        d_write  = 1'b1;
        d_start  = 1'b1;
        d_alloc  = e1.frame_first;
        d_mode   = e1.eof ? SL_IDLE : SL_WRITE;
        d_commit = e1.eof;
        d_close  = e1.eof && e1.frame_last;
      end else if (refused || !v.live_other) begin
        // no room can be made, the incoming frame is dropped
        d_drop       = v.open;
        d_drop_new   = !v.open && e1.eof;
        d_drop_later = !v.open && !e1.eof;
        d_discard    = !v.open;
      end else begin
        d_slow = 1'b1;
        d_room = 1'b1;
      end
    end else if (slice_mode == SL_WRITE) begin
      d_write  = 1'b1;
      d_mode   = e1.eof ? SL_IDLE : SL_WRITE;
      d_commit = e1.eof;
      d_close  = e1.eof && e1.frame_last;
    end else if (e1.eof) begin
      d_mode     = SL_IDLE;
      d_drop_new = slice_drop_pending;
    end
  end

  assign replay       = e1_valid && d_slow;
  assign d_update     = d_drop || d_drop_new || d_alloc || d_commit || d_close || d_discard;
  assign slice_busy   = slice_mode == SL_WRITE;
  assign replay_index = e1.index;
  assign d_alloc_slot = free_first;

  // addresses and lengths
  logic [21:0] beat_addr;
  logic [21:0] wp_commit;
  logic [17:0] slice_bytes;
  logic [1:0]  use_slot;
  logic [5:0]  use_number;
  logic [20:0] use_start;

  assign beat_addr    = d_start ? {start_unit, 1'b0} : slice_beat_addr;
  assign slice_bytes  = d_start ? {13'd0, e1.bytes_m1} + 18'd1 : {slice_beats, e1.bytes_m1} + 18'd1;
  assign use_slot     = !d_start ? slice_slot : (e1.frame_first ? d_alloc_slot : v.open_slot);
  assign use_number   = !d_start ? slice_number : (e1.frame_first ? 6'd0 : v.open_slices[5:0]);
  assign use_start    = d_start ? start_unit : slice_start;

  // The ring limit test of the pointer that the request leaves behind is
  // made on each candidate before the decision picks one, which keeps the
  // 22-bit compare out of the allocator loop.
  logic next_unit_fits;
  logic open_fits;
  logic slice_next_fits;
  logic post_fits_next;

  assign next_unit_fits  = bypass ? e3_post.wp < ring_limit : view.wp < ring_limit;
  assign open_fits       = bypass ? {1'b0, e3_post.open_start} <= ring_limit : {1'b0, view.open_start} <= ring_limit;
  assign slice_next_fits = {1'b0, slice_beat_addr[21:1]} < ring_limit;

  always_comb begin
    if (d_commit) begin
      post_fits_next = d_start ? !fits_end || next_unit_fits : slice_next_fits;
    end else if (d_drop) begin
      post_fits_next = open_fits;
    end else begin
      post_fits_next = fits_end;
    end
  end

  // The room that the request leaves behind is found in the same way, for
  // each pointer that the request can leave against the flow's read pointer,
  // so the next decision of the flow reads it from a flop. A new frame of a
  // flow with nothing else live moves the read pointer to its own start.
  logic [20:0] view_base;
  logic [20:0] base;
  logic [21:0] slice_end_wp;
  logic [21:0] unit_wp;
  room_t       keep_room;
  room_t       unit_room;
  room_t       zero_unit_room;
  room_t       slice_end_room;
  room_t       open_room;
  room_t       alone_unit_room;
  room_t       alone_keep_room;
  room_t       post_room_next;

  assign view_base       = view.live_other ? view.rp_other : view.open_start;
  assign base            = bypass ? post_read_ptr : view_base;
  assign slice_end_wp    = {1'b0, slice_beat_addr[21:1]} + 22'd1;
  assign unit_wp         = v.wp + 22'd1;
  assign keep_room       = bypass ? post_room : room_at(view.wp, view_reserve_high, view_base);
  assign unit_room       = room_at(unit_wp, unit_wp[21:RESERVE_BITS] + 10'd1, base);
  assign zero_unit_room  = room_at(22'd1, 10'd1, base);
  assign slice_end_room  = room_at(slice_end_wp, slice_end_wp[21:RESERVE_BITS] + 10'd1, base);
  assign open_room       = room_at({1'b0, v.open_start}, 10'(v.open_start[20:RESERVE_BITS]) + 10'd1, base);
  assign alone_unit_room = room_at(unit_wp, unit_wp[21:RESERVE_BITS] + 10'd1, v.wp[20:0]);
  assign alone_keep_room = room_at(v.wp, v.wp[21:RESERVE_BITS] + 10'd1, v.wp[20:0]);

  always_comb begin
    if (d_alloc && !v.live_other) begin
      if (!fits_end) begin
        post_room_next = '{at_pointer: 1'b1, at_zero: 1'b0};
      end else if (d_commit) begin
        post_room_next = alone_unit_room;
      end else begin
        post_room_next = alone_keep_room;
      end
    end else if (d_commit) begin
      if (!d_start) begin
        post_room_next = slice_end_room;
      end else if (fits_end) begin
        post_room_next = unit_room;
      end else begin
        post_room_next = zero_unit_room;
      end
    end else if (d_drop) begin
      post_room_next = open_room;
    end else begin
      post_room_next = keep_room;
    end
  end

  always_comb begin
    if (!d_start) begin
      wp_commit = slice_end_wp;
    end else if (fits_end) begin
      wp_commit = wp_next_unit;
    end else begin
      wp_commit = 22'd1;
    end
  end

  // A frame dropped at its first slice is counted when that slice ends
  // with its last beat. A protocol error in the slice ends it with an abort
  // entry instead, and the frame, never stored, is not counted. A slice
  // counted as a protocol error at its start entry (a later slice with no
  // frame open) is marked, so that a fault of its own later in the slice
  // ends it without a second count.
  always_ff @(posedge clk) begin
    if (clear_path) begin
      slice_mode          <= SL_IDLE;
      slice_drop_pending  <= 1'b0;
      slice_proto_counted <= 1'b0;
      refused             <= 1'b0;
    end else begin
      if (e1_valid && !d_slow) begin
        slice_mode <= d_mode;
      end
      if (e1_valid && !d_slow && (e1.sof || e1.eof || e1.abort_mark)) begin
        slice_drop_pending  <= d_drop_later;
        slice_proto_counted <= d_proto && !e1.abort_mark && !e1.eof;
      end
      if (room_resp_valid) begin
        refused <= room_resp_refused;
      end else if (e1_valid && !d_slow) begin
        refused <= 1'b0;
      end
    end
  end

  // The next beat address and count are formed before the start select,
  // which keeps the adders out of the allocator loop.
  always_ff @(posedge clk) begin
    if (e1_valid && d_write) begin
      slice_flow      <= e1.flow;
      slice_slot      <= use_slot;
      slice_number    <= use_number;
      slice_start     <= use_start;
      slice_beat_addr <= d_start ? {start_unit, 1'b1} : slice_beat_addr + 22'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slice_beats <= '0;
    end else if (e1_valid && d_write) begin
      slice_beats <= d_start ? 13'd1 : slice_beats + 13'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (e1_valid && d_start) begin
      slice_opened_frame <= d_alloc;
    end
  end

  // The request in e3 replaces the view of the next entry, and of the entry
  // after it, when they belong to the same flow.
  always_ff @(posedge clk) begin
    if (clear_path) begin
      bypass      <= 1'b0;
      view_bypass <= 1'b0;
    end else begin
      bypass      <= e1_valid && !d_slow && d_update && e1.flow == e0.flow;
      view_bypass <= e1_valid && !d_slow && d_update && e1.flow == xb_scan_side[SIDE_FLOW +: FLOW_BITS];
    end
  end

  // flow view after the request
  always_comb begin
    post_view = v;
    if (d_drop) begin
      post_view.wp             = {1'b0, v.open_start};
      post_view.open           = 1'b0;
      post_view.free           = v.free | (4'd1 << v.open_slot);
      post_view.discard        = 1'b1;
    end
    if (d_discard) begin
      post_view.discard = 1'b1;
    end
    if (d_alloc) begin
      post_view.open        = 1'b1;
      post_view.open_slot   = d_alloc_slot;
      post_view.open_start  = start_unit;
      post_view.open_slices = 7'd0;
      post_view.free        = post_view.free & ~(4'd1 << d_alloc_slot);
      post_view.discard     = 1'b0;
    end
    if (d_commit) begin
      post_view.wp          = wp_commit;
      post_view.open_slices = post_view.open_slices + 7'd1;
    end
    if (d_close) begin
      post_view.open = 1'b0;
      if (!v.live_other) begin
        post_view.live_other = 1'b1;
        post_view.rp_other   = post_view.open_start;
        post_view.oldest     = post_view.open_slot;
      end
    end
  end

  // ==========================================================================
  // Flow disables
  // ==========================================================================

  // A cleared enable bit frees the flow's slots through the request port. It
  // waits for the end of a slice of that flow that is being written, and for
  // a cycle in which the allocator has no entry.
  logic [31:0] enable_q;
  logic [31:0] disable_pending;
  logic [4:0]  disable_flow;
  logic [4:0]  disable_sent;
  logic [1:0]  disable_wait;
  logic        disable_issue;

  always_comb begin
    disable_flow = '0;
    for (int f = 31; f >= 0; f--) begin
      if (disable_pending[f]) begin
        disable_flow = 5'(f);
      end
    end
  end

  assign disable_hold  = disable_pending != 32'd0 && !(slice_busy && slice_flow == disable_flow);
  assign disable_issue = disable_hold && disable_wait == 2'd0 && !e0_valid && !e1_valid &&
                         !(wq_valid && wq_room) && flush_state == FL_RUN;

  always_ff @(posedge clk) begin
    if (rst) begin
      enable_q        <= '0;
      disable_pending <= '0;
      disable_wait    <= '0;
    end else begin
      enable_q     <= cr_flow_enable;
      disable_wait <= disable_issue ? 2'd3 : (disable_wait != 2'd0 ? disable_wait - 2'd1 : 2'd0);
      for (int f = 0; f < 32; f++) begin
        if (enable_q[f] && !cr_flow_enable[f]) begin
          disable_pending[f] <= 1'b1;
        end else if (disable_done && disable_sent == 5'(f)) begin
          disable_pending[f] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (disable_issue) begin
      disable_sent <= disable_flow;
    end
  end

  // admission sees the hold one cycle late, which costs at most one entry
  always_ff @(posedge clk) begin
    if (rst) begin
      disable_hold_q <= 1'b0;
    end else begin
      disable_hold_q <= disable_hold;
    end
  end

  // ==========================================================================
  // Requests to the slot table
  // ==========================================================================

  logic        e3_write;
  logic [21:0] e3_beat_addr;
  logic        e3_at_boundary;
  logic        e3_last;
  logic        e3_frame_end;
  logic [1:0]  e3_slot;
  logic [4:0]  e3_bytes_m1;
  logic        e3_eof;
  logic        drop_cycle;
  logic        request_valid;
  logic [4:0]  request_flow;

  assign drop_cycle    = flush_state == FL_DROP;
  assign request_valid = (e1_valid && flow_ok && (d_update || d_room)) || drop_cycle || disable_issue;
  assign request_flow  = drop_cycle ? drop_flow : (disable_issue ? disable_flow : e1.flow);

  always_ff @(posedge clk) begin
    if (clear_path) begin
      e3_valid     <= 1'b0;
      wq_valid     <= 1'b0;
      wq_rows      <= '0;
      iw_valid     <= 1'b0;
      ev_slice     <= 1'b0;
      ev_protocol_error <= 1'b0;
    end else begin
      e3_valid     <= e1_valid && !d_slow;
      wq_valid     <= request_valid;
      wq_rows      <= rows_of(request_valid, request_flow);
      iw_valid     <= e1_valid && !d_slow && d_commit;
      ev_slice     <= e1_valid && !d_slow && d_commit;
      ev_protocol_error <= e1_valid && d_proto;
    end
  end

  always_ff @(posedge clk) begin
    e3_post           <= post_view;
    post_read_ptr     <= post_view.live_other ? post_view.rp_other : post_view.open_start;
    post_fits         <= post_fits_next;
    post_room         <= post_room_next;
    e3_flow           <= e1.flow;
    e3_write          <= d_write;
    e3_beat_addr      <= beat_addr;
    e3_at_boundary    <= d_start ? 7'(base_beat + {start_unit[5:0], 1'b0}) == 7'h7f :
                                   7'(base_beat + slice_beat_addr[6:0]) == 7'h7f;
    e3_last           <= e1.eof || e1.next_abort;
    e3_eof            <= e1.eof;
    e3_frame_end      <= d_close;
    e3_slot           <= use_slot;
    e3_bytes_m1       <= e1.bytes_m1;

    wq_flow           <= request_flow;
    wq_slot           <= drop_cycle ? wv_open_slot : (d_drop ? v.open_slot : use_slot);
    wq_drop           <= (drop_cycle && wv_open) || (e1_valid && d_drop);
    wq_drop_uncounted <= e1_valid && d_drop_uncounted;
    wq_drop_new       <= e1_valid && d_drop_new;
    wq_alloc          <= e1_valid && d_alloc;
    wq_alloc_start    <= start_unit;
    wq_slice          <= e1_valid && d_commit;
    wq_slices         <= post_view.open_slices;
    wq_wp             <= drop_cycle ? {1'b0, wv_open_start} : (d_drop ? {1'b0, v.open_start} : wp_commit);
    wq_close          <= e1_valid && d_close;
    wq_discard        <= e1_valid && d_discard;
    wq_room           <= e1_valid && d_room;
    wq_room_slot      <= v.oldest;
    wq_room_need_slot <= e1.frame_first && v.free == 4'd0;
    wq_disable        <= disable_issue;

    iw_bank           <= use_number[1:0];
    iw_row            <= {e1.flow, use_slot, use_number[5:2]};
    iw_data           <= {use_start, slice_bytes};
    iw_frame_end      <= d_close;
  end

  // ==========================================================================
  // Burst cutter
  // ==========================================================================

  logic        burst_open;
  logic [21:0] burst_start;
  logic [4:0]  burst_count;
  logic [4:0]  burst_count_next;
  logic        burst_close;
  logic [15:0] burst_seq;
  logic [15:0] burst_seq_next;
  logic        desc_push;
  logic [7:0]  desc_push_data;
  logic        burst_start_load;
  logic        burst_start_clk;

  assign burst_count_next = burst_open ? burst_count + 5'd1 : 5'd1;
  assign burst_close      = e3_valid && e3_write &&
                            (e3_last || e3_at_boundary || burst_count_next == 5'(BURST_BEATS));
  assign burst_seq_next   = burst_seq + 16'(burst_close);

  always_ff @(posedge clk) begin
    if (clear_path) begin
      burst_open <= 1'b0;
    end else if (e3_valid && e3_write) begin
      burst_open <= !burst_close;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      burst_seq <= '0;
    end else begin
      burst_seq <= burst_seq_next;
    end
  end

  always_ff @(posedge clk) begin
    if (e3_valid && e3_write) begin
      burst_count <= burst_count_next;
    end
  end

  assign burst_start_load = e3_valid && e3_write && !burst_open;

  fsync_clk_gate u_gate_burst_start (.clk(clk), .enable(burst_start_load), .test_enable(scan_en),
                                     .gated_clk(burst_start_clk));

  always_ff @(posedge burst_start_clk) begin
    burst_start <= e3_beat_addr;
  end

  // address stage before the address queue
  logic [26:0] stage_offset;
  logic [9:0]  sum_low;
  logic [9:0]  sum_mid [2];
  logic [8:0]  offset_high;
  logic [3:0]  aw_stage_len;

  // flow ring offset and slice offset never overlap, so they are ORed
  assign stage_offset = (27'(e3_flow) << (ring_log2 + 5'd1)) | 27'(burst_open ? burst_start : e3_beat_addr);

  always_ff @(posedge clk) begin
    if (clear_path) begin
      aw_stage_valid <= 1'b0;
      wq_end_valid   <= 1'b0;
    end else begin
      aw_stage_valid <= burst_close;
      wq_end_valid   <= e3_valid && e3_frame_end;
    end
  end

  always_ff @(posedge clk) begin
    // The base is added in 9-bit pieces. The two lower pieces are summed
    // here, the middle one for both carries, so that the address queue
    // stage only selects by carry and adds the upper piece.
    sum_low       <= 10'({ring_base[13:6], 1'b0}) + 10'(stage_offset[8:0]);
    sum_mid[0]    <= 10'(ring_base[22:14]) + 10'(stage_offset[17:9]);
    sum_mid[1]    <= 10'(ring_base[22:14]) + 10'(stage_offset[17:9]) + 10'd1;
    offset_high   <= stage_offset[26:18];
    aw_stage_len  <= 4'(burst_count_next - 5'd1);
    wq_end_flow   <= e3_flow;
    wq_end_slot   <= e3_slot;
    wq_end_seq    <= burst_seq_next;
  end

  assign desc_push      = e3_valid;
  assign desc_push_data = {e3_write, burst_close, e3_eof, e3_bytes_m1};

  // ==========================================================================
  // Address queue and port
  // ==========================================================================

  // The queues written one entry at a time are packed arrays, because
  // synthesis would take an unpacked one for a memory and leave it unmapped
  // with one write clock for each entry.
  logic [39:5]               aw_addr_calc;
  logic [AW_DEPTH-1:0][39:5] aw_fifo_addr;
  logic [AW_DEPTH-1:0][3:0]  aw_fifo_len;
  logic [2:0]                aw_head [3];
  logic [2:0]                aw_tail;
  logic                      aw_load;
  logic                      aw_pop;
  logic                      aw_head_load;
  logic                      aw_head_clk;
  logic                      mem_awaddr_clk;

  // The offset reaches address bit 31 at most, so the bits above take only
  // the carry.
  logic [9:0]  sum_high [2];
  logic        carry_mid;
  logic        carry_high;
  logic        carry_top;

  assign sum_high[0] = 10'(ring_base[31:23]) + 10'(offset_high);
  assign sum_high[1] = 10'(ring_base[31:23]) + 10'(offset_high) + 10'd1;
  assign carry_mid   = sum_low[9];
  assign carry_high  = carry_mid ? sum_mid[1][9] : sum_mid[0][9];
  assign carry_top   = carry_high ? sum_high[1][9] : sum_high[0][9];

  assign aw_addr_calc = {carry_top ? ring_base_next : ring_base[39:32],
                         carry_high ? sum_high[1][8:0] : sum_high[0][8:0],
                         carry_mid ? sum_mid[1][8:0] : sum_mid[0][8:0],
                         sum_low[8:0]};

  // address queue entries
  for (genvar i = 0; i < AW_DEPTH; i++) begin : gen_aw_fifo
    logic entry_load;
    logic entry_clk;

    assign entry_load = aw_stage_valid && aw_tail == 3'(i);

    fsync_clk_gate u_gate (.clk(clk), .enable(entry_load), .test_enable(scan_en), .gated_clk(entry_clk));

    always_ff @(posedge entry_clk) begin
      aw_fifo_addr[i] <= aw_addr_calc;
      aw_fifo_len[i]  <= aw_stage_len;
    end
  end

  // The read pointer has one copy for each third of the entry, since one
  // select net over all 39 bits broke the slew limit after routing. Each
  // copy counts from its own output, which keeps synthesis from merging them.
  assign aw_load      = !mem_awvalid || mem_awready;
  assign aw_pop       = aw_load && aw_count != 4'd0;
  assign aw_head_load = clear_path || aw_pop;

  // The read pointer and mem_awaddr are gated by mem_awready straight from
  // the port, so these two enables are timed from the memory port's input
  // delay.
  fsync_clk_gate u_gate_aw_head (.clk(clk), .enable(aw_head_load), .test_enable(scan_en),
                                 .gated_clk(aw_head_clk));

  always_ff @(posedge aw_head_clk) begin
    if (clear_path) begin
      aw_head <= '{default: '0};
    end else begin
      for (int group = 0; group < 3; group++) begin
        aw_head[group] <= aw_head[group] + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clear_path) begin
      aw_tail     <= '0;
      aw_count    <= '0;
      mem_awvalid <= 1'b0;
    end else begin
      if (aw_stage_valid) begin
        aw_tail <= aw_tail + 3'd1;
      end
      aw_count <= aw_count + 4'(aw_stage_valid) - 4'(aw_pop);
      if (aw_load) begin
        mem_awvalid <= aw_count != 4'd0;
      end
    end
  end

  // the pointer copies move together
  always_ff @(posedge clk) begin
    if (checks_on && !rst) begin
      assert (aw_head[1] == aw_head[0] && aw_head[2] == aw_head[0]);
    end
  end

  // length and last are reset so that no control output is unknown
  always_ff @(posedge clk) begin
    if (rst) begin
      mem_awlen <= '0;
    end else if (aw_pop) begin
      mem_awlen <= {4'd0, aw_fifo_len[aw_head[0]]};
    end
  end

  fsync_clk_gate u_gate_mem_awaddr (.clk(clk), .enable(aw_pop), .test_enable(scan_en),
                                    .gated_clk(mem_awaddr_clk));

  always_ff @(posedge mem_awaddr_clk) begin
    mem_awaddr <= {aw_fifo_addr[aw_head[2]][39:27], aw_fifo_addr[aw_head[1]][26:14],
                   aw_fifo_addr[aw_head[0]][13:5], 5'd0};
  end

  // ==========================================================================
  // Beat descriptors and data reads
  // ==========================================================================

  // Beats are read ahead from the crossing buffer into two output entries.
  // A beat that lands while both entries are held is read again, which saves
  // a deeper landing queue. Crossing-buffer entries are released only once
  // their beat is in an output entry.
  logic [DESC_DEPTH-1:0][7:0] desc_fifo;
  logic [5:0]  desc_head;
  logic [5:0]  desc_read;
  logic [5:0]  desc_tail;
  logic [7:0]  desc;
  logic        desc_write;
  logic        desc_last;
  logic        desc_eof;
  logic [4:0]  desc_bytes_m1;
  logic        desc_ahead;
  logic [4:0]  lasts_held;
  logic [4:0]  lasts_ahead;
  logic [6:0]  read_entry;
  logic [6:0]  commit_entry;
  logic        token_issue;
  logic        token_read;
  logic        stage1_valid;
  logic        stage1_read;
  logic        stage1_last;
  logic [5:0]  stage1_end;
  logic        stage2_valid;
  logic        stage2_read;
  logic        stage2_last;
  logic [5:0]  stage2_end;
  logic [31:0] stage2_strb;
  logic        w_room;
  logic        land_taken;
  logic        land_lost;
  logic        commit;
  logic        commit_last;
  logic        commit_load;
  logic        commit_clk;
  logic        push_last;
  logic [7:0]  free_stage [2];

  assign desc          = desc_fifo[desc_read[4:0]];
  assign desc_write    = desc[7];
  assign desc_last     = desc[6];
  assign desc_eof      = desc[5];
  assign desc_bytes_m1 = desc[4:0];
  assign desc_ahead    = desc_read != desc_tail;
  assign desc_count    = desc_tail - desc_head;

  // closed bursts only
  assign token_read  = desc_write && lasts_ahead != 5'd0;
  assign token_issue = desc_ahead && (!desc_write || token_read) && !land_lost;

  assign xb_rd_en   = token_issue && desc_write;
  assign xb_rd_addr = read_entry;

  // landing in the output entries
  assign land_taken = stage2_valid && stage2_read && w_room;
  assign land_lost  = stage2_valid && stage2_read && !w_room;
  assign commit     = stage2_valid && (!stage2_read || w_room);
  assign commit_last = commit && stage2_read && stage2_last;
  assign push_last  = desc_push && desc_push_data[7] && desc_push_data[6];

  // descriptor queue entries
  for (genvar i = 0; i < DESC_DEPTH; i++) begin : gen_desc_fifo
    logic entry_load;
    logic entry_clk;

    assign entry_load = desc_push && desc_tail[4:0] == 5'(i);

    fsync_clk_gate u_gate (.clk(clk), .enable(entry_load), .test_enable(scan_en), .gated_clk(entry_clk));

    always_ff @(posedge entry_clk) begin
      desc_fifo[i] <= desc_push_data;
    end
  end

  always_ff @(posedge clk) begin
    if (clear_path) begin
      desc_read    <= '0;
      desc_tail    <= '0;
      lasts_held   <= '0;
      lasts_ahead  <= '0;
      read_entry   <= '0;
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      free_stage   <= '{default: '0};
      xb_free_ptr  <= '0;
    end else begin
      if (desc_push) begin
        desc_tail <= desc_tail + 6'd1;
      end
      lasts_held <= lasts_held + 5'(push_last) - 5'(commit_last);

      // a lost beat sends the read side back to it
      if (land_lost) begin
        desc_read    <= desc_head;
        read_entry   <= commit_entry;
        lasts_ahead  <= lasts_held + 5'(push_last);
        stage1_valid <= 1'b0;
        stage2_valid <= 1'b0;
      end else begin
        if (token_issue) begin
          desc_read  <= desc_read + 6'd1;
          read_entry <= read_entry + 7'd1;
        end
        lasts_ahead  <= lasts_ahead + 5'(push_last) - 5'(token_issue && desc_write && desc_last);
        stage1_valid <= token_issue;
        stage2_valid <= stage1_valid;
      end

      free_stage[0] <= free_stage[0] + 8'(commit);
      free_stage[1] <= free_stage[0];
      xb_free_ptr   <= free_stage[1];
    end
  end

  // committed entries
  assign commit_load = clear_path || commit;

  fsync_clk_gate u_gate_commit (.clk(clk), .enable(commit_load), .test_enable(scan_en),
                                .gated_clk(commit_clk));

  always_ff @(posedge commit_clk) begin
    desc_head    <= clear_path ? '0 : desc_head + 6'd1;
    commit_entry <= clear_path ? '0 : commit_entry + 7'd1;
  end

  always_ff @(posedge clk) begin
    stage1_read <= desc_write;
    stage1_last <= desc_last;
    stage1_end  <= {desc_eof, desc_bytes_m1};
    stage2_read <= stage1_read;
    stage2_last <= stage1_last;
    stage2_end  <= stage1_end;
  end

  // ==========================================================================
  // Write data port
  // ==========================================================================

  // last-beat strobes
  assign stage2_strb = stage2_end[5] ? (32'hffff_fffe << stage2_end[4:0]) ^ 32'hffff_ffff : 32'hffff_ffff;

  // Two output entries. A beat lands only while the registered count shows
  // a free entry, even if the port takes a beat in the same cycle, so
  // mem_wready reaches only the count, the read pointer and mem_wvalid.
  logic [1:0][255:0] out_data;
  logic [1:0][31:0]  out_strb;
  logic [1:0]        out_last;
  logic [1:0]        out_count;
  logic [1:0]        out_count_next;
  logic              out_write;
  logic              out_read;
  logic              out_pop;

  assign w_room         = out_count != 2'd2;
  assign out_pop        = mem_wvalid && mem_wready;
  assign out_count_next = out_count + 2'(land_taken) - 2'(out_pop);

  always_ff @(posedge clk) begin
    if (clear_path) begin
      out_count  <= '0;
      out_write  <= 1'b0;
      out_read   <= 1'b0;
      mem_wvalid <= 1'b0;
    end else begin
      out_count  <= out_count_next;
      out_write  <= out_write ^ land_taken;
      out_read   <= out_read ^ out_pop;
      mem_wvalid <= out_count_next != 2'd0;
    end
  end

  // The strobes and last are reset and the data is not, so each entry has
  // two gates.
  for (genvar k = 0; k < 2; k++) begin : gen_out_strb
    logic entry_load;
    logic entry_clk;

    assign entry_load = rst || (land_taken && out_write == 1'(k));

    fsync_clk_gate u_gate (.clk(clk), .enable(entry_load), .test_enable(scan_en), .gated_clk(entry_clk));

    always_ff @(posedge entry_clk) begin
      out_strb[k] <= rst ? '0 : stage2_strb;
      out_last[k] <= rst ? 1'b0 : stage2_last;
    end
  end

  for (genvar k = 0; k < 2; k++) begin : gen_out_data
    logic entry_load;
    logic entry_clk;

    assign entry_load = land_taken && out_write == 1'(k);

    fsync_clk_gate u_gate (.clk(clk), .enable(entry_load), .test_enable(scan_en), .gated_clk(entry_clk));

    always_ff @(posedge entry_clk) begin
      out_data[k] <= xb_rd_data;
    end
  end

  assign mem_wdata = out_read ? out_data[1] : out_data[0];
  assign mem_wstrb = out_read ? out_strb[1] : out_strb[0];
  assign mem_wlast = out_read ? out_last[1] : out_last[0];

  // ==========================================================================
  // Write responses
  // ==========================================================================

  logic       bvalid_in;
  logic [1:0] bresp_in;
  logic       bready_sent;

  always_ff @(posedge clk) begin
    if (rst) begin
      bvalid_in   <= 1'b0;
      mem_bready  <= 1'b0;
      bready_sent <= 1'b0;
      wb_done_seq <= '0;
      ev_mem_werr <= 1'b0;
    end else begin
      bvalid_in   <= mem_bvalid;
      mem_bready  <= 1'b1;
      bready_sent <= mem_bready;
      wb_done_seq <= wb_done_seq + 16'(bvalid_in && bready_sent);
      ev_mem_werr <= bvalid_in && bready_sent && bresp_in != 2'b00;
    end
  end

  always_ff @(posedge clk) begin
    bresp_in <= mem_bresp;
  end

  // ==========================================================================
  // Flush conditions
  // ==========================================================================

  assign pipe_empty  = !e0_valid && !e1_valid && !e3_valid && !aw_stage_valid && !wq_valid;
  assign writes_idle = aw_count == 4'd0 && !mem_awvalid && lasts_held == 5'd0 &&
                       !stage1_valid && !stage2_valid && !mem_wvalid &&
                       wb_done_seq == burst_seq;

endmodule
