// ============================================================================
// w_slots_tb.sv
// Slot table bench: tick, reader and writer requests
// ============================================================================

`timescale 1ps/1ps

module w_slots_tb;

  import fsync_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #470 clk = !clk;

  int errors = 0;

  function automatic void fail(input string text);
    errors++;
    $display("ERROR %0t: %s", $time, text);
  endfunction

  // ==========================================================================
  // Design
  // ==========================================================================

  logic        scan_en = 1'b0;
  logic [31:0] cr_flow_enable = '1;
  logic        tk_view_valid = 1'b0;
  logic [4:0]  tk_view_flow = '0;
  logic [11:0] tk_view_state;
  logic [7:0]  tk_view_rank;
  logic [1:0]  tk_view_send;
  logic        tk_view_last_valid;
  logic [1:0]  tk_view_last_slot;
  logic        tk_req_valid = 1'b0;
  logic [4:0]  tk_req_flow = '0;
  logic [1:0]  tk_req_kind = '0;
  logic [1:0]  tk_req_slot = '0;
  logic [3:0]  tk_req_drop = '0;
  logic [4:0]  rd_view_flow = '0;
  logic [1:0]  rd_view_slot;
  logic        rd_view_repeat;
  logic [6:0]  rd_view_slices;
  logic        rd_start_valid = 1'b0;
  logic [4:0]  rd_start_flow = '0;
  logic        rd_done_valid = 1'b0;
  logic [4:0]  rd_done_flow = '0;
  logic        cmp_valid;
  logic [4:0]  cmp_flow;
  logic [1:0]  cmp_slot;
  logic        cmp_ready = 1'b1;
  logic        slot_alloc_valid;
  logic [4:0]  slot_alloc_flow;
  logic [1:0]  slot_alloc_slot;
  logic [4:0]  wv_flow = '0;
  logic [31:0] wv_rows;
  logic [21:0] wv_wp;
  logic        wv_open;
  logic [1:0]  wv_open_slot;
  logic [20:0] wv_open_start;
  logic [6:0]  wv_open_slices;
  logic [3:0]  wv_free;
  logic        wv_live_other;
  logic [20:0] wv_rp_other;
  logic [1:0]  wv_oldest_slot;
  logic [20:0] wv_read_ptr;
  logic        wv_discard;
  logic        wq_valid = 1'b0;
  logic [4:0]  wq_flow = '0;
  logic [31:0] wq_rows;
  logic [1:0]  wq_slot = '0;
  logic        wq_drop = 1'b0;
  logic        wq_drop_uncounted = 1'b0;
  logic        wq_drop_new = 1'b0;
  logic        wq_alloc = 1'b0;
  logic [20:0] wq_alloc_start = '0;
  logic        wq_slice = 1'b0;
  logic [6:0]  wq_slices = '0;
  logic [21:0] wq_wp = '0;
  logic        wq_close = 1'b0;
  logic        wq_discard = 1'b0;
  logic        wq_room = 1'b0;
  logic [1:0]  wq_room_slot = '0;
  logic        wq_room_need_slot = 1'b0;
  logic        wq_disable = 1'b0;
  logic        room_resp_valid;
  logic        room_resp_refused;
  logic        disable_done;
  logic        wq_end_valid = 1'b0;
  logic [4:0]  wq_end_flow = '0;
  logic [1:0]  wq_end_slot = '0;
  logic [15:0] wq_end_seq = '0;
  logic        wq_end_full;
  logic [15:0] wb_done_seq = '0;
  logic        iw_frame_written = 1'b0;
  logic [4:0]  st_flow = '0;
  logic [13:0] st_status;
  logic        ev_frame_ready;
  logic [2:0]  ev_frames_dropped;

  // the writer sends each request's flow also as a row vector
  assign wv_rows = 32'd1 << wv_flow;
  assign wq_rows = wq_valid ? 32'd1 << wq_flow : 32'd0;

  fsync_slots #(.NUM_FLOWS(32)) u_slots (.*);

  int dropped = 0;
  int ready_count = 0;

  always @(posedge clk) begin
    dropped     += int'(ev_frames_dropped);
    ready_count += int'(ev_frame_ready);
  end

  // ==========================================================================
  // Requests, driven after the falling edge
  // ==========================================================================

  task automatic cycle();
    @(negedge clk);
  endtask

  task automatic idle_writer();
    wq_valid = 0; wq_drop = 0; wq_drop_uncounted = 0; wq_drop_new = 0; wq_alloc = 0; wq_slice = 0;
    wq_close = 0; wq_discard = 0; wq_room = 0; wq_disable = 0; wq_room_need_slot = 0;
  endtask

  // one-slice frame in a slot, then completed through the queue
  task automatic frame(input int flow, input int slot, input int start, input int seq);
    wq_valid = 1; wq_flow = 5'(flow); wq_alloc = 1; wq_slot = 2'(slot); wq_alloc_start = 21'(start);
    wq_slice = 1; wq_slices = 7'd1; wq_wp = 22'(start + 10); wq_close = 1;
    cycle();
    idle_writer();
    wq_end_valid = 1; wq_end_flow = 5'(flow); wq_end_slot = 2'(slot); wq_end_seq = 16'(seq);
    cycle();
    wq_end_valid = 0;
    iw_frame_written = 1;
    wb_done_seq = 16'(seq);
    cycle();
    iw_frame_written = 0;
    repeat (4) cycle();
  endtask

  // a free is answered two edges after the request, or three for a disable
  task automatic await_answer(output logic answered);
    answered = 1'b0;
    repeat (3) begin
      if (!answered) begin
        cycle();
        answered = room_resp_valid || disable_done;
      end
    end
  endtask

  function automatic logic [2:0] state(input int flow, input int slot);
    return u_slots.row_state[flow][3*slot +: 3];
  endfunction

  // view at cycle 0, request at cycle 2, as the scheduler does
  task automatic tick(input int flow, input logic [1:0] kind, input int slot, input logic [3:0] drop);
    tk_view_valid = 1; tk_view_flow = 5'(flow);
    cycle();
    tk_view_valid = 0;
    cycle();
    tk_req_valid = 1; tk_req_flow = 5'(flow); tk_req_kind = kind; tk_req_slot = 2'(slot); tk_req_drop = drop;
    cycle();
    tk_req_valid = 0;
  endtask

  task automatic send(input int flow);
    rd_view_flow = 5'(flow);
    rd_start_valid = 1; rd_start_flow = 5'(flow);
    cycle();
    rd_start_valid = 0;
    repeat (3) cycle();
    rd_done_valid = 1; rd_done_flow = 5'(flow);
    cycle();
    rd_done_valid = 0;
    cycle();
  endtask

  initial begin
    logic answered;
    idle_writer();
    repeat (4) cycle();
    rst = 0;
    cycle();

    // two frames become READY in order
    frame(3, 0, 100, 1);
    frame(3, 1, 200, 2);
    if (state(3, 0) != SLOT_READY || state(3, 1) != SLOT_READY) fail("frames not READY");
    if (ready_count != 2) fail("frames ready not counted");

    // tick view and ranks
    tk_view_valid = 1; tk_view_flow = 5'd3;
    cycle();
    tk_view_valid = 0;
    cycle();
    if (tk_view_state[5:0] != {SLOT_READY, SLOT_READY}) fail("tick view states");
    if (tk_view_rank[3:2] <= tk_view_rank[1:0]) fail("slot 1 must rank newer than slot 0");

    // new: slot 1 chosen, older READY slot 0 dropped
    tick(3, TICK_NEW, 1, 4'b0001);
    repeat (2) cycle();
    if (state(3, 1) != SLOT_CHOSEN || state(3, 0) != SLOT_FREE) fail("tick new");
    if (dropped != 1) fail("older READY frame not counted as dropped");
    if (u_slots.row_send[3] != SEND_QUEUED) fail("send not queued");
    rd_view_flow = 5'd3;
    cycle();
    if (rd_view_slot != 2'd1 || rd_view_repeat || rd_view_slices != 7'd1) fail("reader view");
    send(3);
    if (state(3, 1) != SLOT_SENT || u_slots.row_send[3] != SEND_NONE) fail("send done");

    // repeat
    tick(3, TICK_REPEAT, 1, 4'b0000);
    cycle();
    if (state(3, 1) != SLOT_CHOSEN || !u_slots.row_repeat[3]) fail("repeat");
    send(3);

    // two newer READY frames, then a tick frees the SENT frame just before the writer's room request
    frame(3, 0, 300, 3);
    frame(3, 2, 400, 4);
    tick(3, TICK_NEW, 2, 4'b0001);
    repeat (2) cycle();
    if (state(3, 1) != SLOT_FREE) fail("previous SENT frame not freed by the tick");
    wq_valid = 1; wq_flow = 5'd3; wq_room = 1; wq_room_slot = 2'd1;
    cycle();
    idle_writer();
    await_answer(answered);
    if (!room_resp_valid) fail("no room answer");
    if (room_resp_refused) fail("stale room request refused instead of retried");
    cycle();
    if (state(3, 2) != SLOT_CHOSEN) fail("chosen frame touched by a stale room request");

    // room: oldest READY with a newer READY frame is freed
    frame(5, 0, 0, 5);
    frame(5, 1, 10, 6);
    repeat (4) cycle();
    dropped = 0;
    wq_valid = 1; wq_flow = 5'd5; wq_room = 1; wq_room_slot = 2'd0;
    cycle();
    idle_writer();
    await_answer(answered);
    if (!answered) fail("no room answer");
    repeat (3) cycle();
    if (room_resp_refused || state(5, 0) != SLOT_FREE || dropped != 1) fail("room free of the oldest READY");
    wq_valid = 1; wq_flow = 5'd5; wq_room = 1; wq_room_slot = 2'd1;
    cycle();
    idle_writer();
    await_answer(answered);
    if (!room_resp_refused || state(5, 1) != SLOT_READY) fail("newest READY frame must not be freed");

    // disable: READY freed and counted, CHOSEN kept, its send ends in FREE
    frame(6, 0, 0, 7);
    frame(6, 1, 10, 8);
    tick(6, TICK_NEW, 1, 4'b0000);
    repeat (4) cycle();
    dropped = 0;
    cr_flow_enable[6] = 1'b0;
    wq_valid = 1; wq_flow = 5'd6; wq_disable = 1;
    cycle();
    idle_writer();
    await_answer(answered);
    if (!disable_done) fail("disable not done");
    repeat (3) cycle();
    if (state(6, 0) != SLOT_FREE || state(6, 1) != SLOT_CHOSEN || dropped != 1) fail("disable");
    send(6);
    if (state(6, 1) != SLOT_FREE) fail("send of a disabled flow must end in FREE");

    // drops of a FILLING frame, without and with a count
    for (int counted = 0; counted < 2; counted++) begin
      wq_valid = 1; wq_flow = 5'd7; wq_alloc = 1; wq_slot = 2'd2; wq_alloc_start = 21'd50;
      wq_slices = 7'd0;
      cycle();
      idle_writer();
      wq_valid = 1; wq_flow = 5'd7; wq_slice = 1; wq_slot = 2'd2; wq_slices = 7'd1; wq_wp = 22'd60;
      cycle();
      idle_writer();
      repeat (2) cycle();
      if (state(7, 2) != SLOT_FILLING || u_slots.row_wp[7] != 22'd60) fail("frame not FILLING");
      dropped = 0;
      wq_valid = 1; wq_flow = 5'd7; wq_drop = 1; wq_drop_uncounted = !counted; wq_slot = 2'd2; wq_wp = 22'd50;
      cycle();
      idle_writer();
      repeat (3) cycle();
      if (state(7, 2) != SLOT_FREE || u_slots.row_wp[7] != 22'd50 || u_slots.row_open[7]) fail("drop of a FILLING frame");
      if (dropped != counted) fail($sformatf("%0d drops counted, expected %0d", dropped, counted));
    end

    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
