// ============================================================================
// fsync_reader.sv
// Index walk, memory reads, read buffer and egress
// ============================================================================

module fsync_reader #(
  parameter int NUM_FLOWS = 32
) (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,

  // ring settings
  input  logic [39:6]   cr_ring_base,
  input  logic [4:0]    cr_ring_log2,

  // send queue and tick reads from the scheduler
  input  logic          sq_valid,
  input  logic [4:0]    sq_flow,
  output logic          sq_pop,
  input  logic          tkr_valid,
  input  logic [4:0]    tkr_flow,
  input  logic [1:0]    tkr_slot,

  // slot table view and requests
  output logic [4:0]    rd_view_flow,
  input  logic [1:0]    rd_view_slot,
  input  logic          rd_view_repeat,
  input  logic [6:0]    rd_view_slices,
  output logic          rd_start_valid,
  output logic [4:0]    rd_start_flow,
  output logic          rd_done_valid,
  output logic [4:0]    rd_done_flow,

  // slice index
  input  logic [38:0]   idx_tk_data,
  input  logic [13:0]   idx_tk_low,
  input  logic          idx_tk_data_valid,
  output logic          idx_wk_valid,
  output logic [1:0]    idx_wk_bank,
  output logic [10:0]   idx_wk_row,
  input  logic          idx_wk_ready,
  input  logic [38:0]   idx_wk_data,
  input  logic          idx_wk_data_valid,

  // memory read channels
  output logic [39:0]   mem_araddr,
  output logic [7:0]    mem_arlen,
  output logic          mem_arvalid,
  input  logic          mem_arready,
  input  logic [255:0]  mem_rdata,
  input  logic [1:0]    mem_rresp,
  input  logic          mem_rlast,
  input  logic          mem_rvalid,
  output logic          mem_rready,

  // egress stream
  output logic [255:0]  tx_tdata,
  output logic [31:0]   tx_tkeep,
  output logic          tx_tlast,
  output logic          tx_tvalid,
  output logic [4:0]    tx_tdest,
  output logic [2:0]    tx_tuser,
  input  logic          tx_tready,

  // events
  output logic          ev_frame_sent,
  output logic          ev_mem_rerr
);

  localparam int ENTRY_DEPTH  = 8;
  localparam int META_DEPTH   = 128;
  localparam int FRAME_DEPTH  = 32;
  localparam int META_QUARTERS = 4;   // read-ahead select copies, one per 32 records
  localparam int FRAME_HALVES  = 2;   // read-ahead select copies, one per 16 frames
  localparam int BUFFER_BEATS = 512;
  localparam int START_BEATS  = 8;
  localparam int LANE_GROUPS  = 8;
  localparam int SKID_DEPTH   = 3;
  localparam int EGRESS_PLACES = 2 + SKID_DEPTH;
  localparam int GROUP_BITS   = 256 / LANE_GROUPS;

  // Tags that travel with a slice
  typedef struct packed {
    logic [4:0] flow;
    logic       repeat_send;
    logic       first;
    logic       last;
  } slice_tag_t;

  // One burst waiting for its address
  typedef struct packed {
    slice_tag_t tag;
    logic       frame_start;
    logic [3:0] beats;
    logic       slice_end;
    logic [4:0] last_bytes;
  } burst_meta_t;

  // Records of bursts and frames between address and egress
  typedef struct packed {
    logic       first;
    logic       last;
    logic [3:0] beats;
    logic       slice_end;
    logic [4:0] last_bytes;
  } burst_record_t;

  typedef struct packed {
    logic [4:0] flow;
    logic       repeat_send;
  } frame_record_t;

  // Marks of one egress beat
  typedef struct packed {
    logic [4:0] flow;
    logic [2:0] user;
    logic       last;
    logic [4:0] bytes;
  } beat_meta_t;

  // ==========================================================================
  // Send intake and index walk
  // ==========================================================================

  logic             walk_busy;
  logic [4:0]       walk_flow;
  logic [1:0]       walk_slot;
  logic             walk_repeat;
  logic [6:0]       walk_slices;
  logic [6:0]       walk_next;
  logic             walk_issue;
  logic             walk_last;
  logic             walk_accept;
  logic [2:0]       walk_pipe_valid;
  slice_tag_t       walk_pipe_tag [3];
  logic [3:0]       entry_reserved;
  logic             split_valid;
  logic [3:0]       entry_count;
  logic             entry_push;
  logic             entry_pop;
  logic             gen_idle;

  logic             tkr_hold_valid;
  logic [4:0]       tkr_hold_flow;
  logic [1:0]       tkr_hold_slot;
  logic             tick_take;
  logic             tick_entry;
  logic [4:0]       tick_flow;
  logic             tick_repeat;
  logic             tick_last;
  slice_tag_t       tick_tag;
  logic             pipe_empty;

  // A tick read of the popped send may stand for the walk read of slice 0,
  // but only while nothing is ahead of it, so that entries stay in order.
  assign pipe_empty  = !walk_busy && !idx_wk_valid && walk_pipe_valid == 3'd0 && !split_valid &&
                       entry_count == 4'd0 && gen_idle && !tick_entry;
  assign walk_last   = walk_issue && walk_next == walk_slices - 7'd1;
  assign sq_pop      = sq_valid && (!walk_busy || walk_last);
  assign tick_take   = tkr_hold_valid && tkr_hold_flow == sq_flow && tkr_hold_slot == rd_view_slot &&
                       pipe_empty;

  assign rd_view_flow   = sq_flow;
  assign rd_start_valid = sq_pop;
  assign rd_start_flow  = sq_flow;

  always_ff @(posedge clk) begin
    if (rst) begin
      tkr_hold_valid <= 1'b0;
      tick_entry     <= 1'b0;
    end else begin
      tkr_hold_valid <= tkr_valid;
      tick_entry     <= sq_pop && tick_take;
    end
  end

  always_ff @(posedge clk) begin
    tkr_hold_flow  <= tkr_flow;
    tkr_hold_slot  <= tkr_slot;
    tick_flow      <= sq_flow;
    tick_repeat    <= rd_view_repeat;
    tick_last      <= rd_view_slices <= 7'd1;
  end

  // A tick read is always slice 0, so its first mark is a constant.
  assign tick_tag = '{flow: tick_flow, repeat_send: tick_repeat, first: 1'b1, last: tick_last};

  // Room in the entry FIFO is reserved for every read in flight.
  assign entry_reserved = entry_count + 4'(walk_pipe_valid[0]) + 4'(walk_pipe_valid[1]) + 4'(split_valid) +
                          4'(walk_pipe_valid[2]) + 4'(idx_wk_valid);
  assign walk_accept    = idx_wk_valid && idx_wk_ready;
  assign walk_issue     = walk_busy && (!idx_wk_valid || walk_accept) &&
                          entry_reserved < 4'(ENTRY_DEPTH);

  always_ff @(posedge clk) begin
    if (rst) begin
      walk_busy    <= 1'b0;
      idx_wk_valid <= 1'b0;
    end else begin
      if (sq_pop) begin
        walk_busy <= !(tick_take && rd_view_slices <= 7'd1);
      end else if (walk_last) begin
        walk_busy <= 1'b0;
      end
      if (walk_issue) begin
        idx_wk_valid <= 1'b1;
      end else if (walk_accept) begin
        idx_wk_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (sq_pop) begin
      walk_flow   <= sq_flow;
      walk_slot   <= rd_view_slot;
      walk_repeat <= rd_view_repeat;
      walk_slices <= rd_view_slices;
      walk_next   <= tick_take ? 7'd1 : 7'd0;
    end else if (walk_issue) begin
      walk_next <= walk_next + 7'd1;
    end
  end

  slice_tag_t walk_tag;

  always_ff @(posedge clk) begin
    if (walk_issue) begin
      idx_wk_bank          <= walk_next[1:0];
      idx_wk_row           <= {walk_flow, walk_slot, walk_next[5:2]};
      walk_tag.flow        <= walk_flow;
      walk_tag.repeat_send <= walk_repeat;
      walk_tag.first       <= walk_next == 7'd0;
      walk_tag.last        <= walk_next == walk_slices - 7'd1;
    end
  end

  // The index answers an accepted read three cycles later, in order.
  always_ff @(posedge clk) begin
    if (rst) begin
      walk_pipe_valid <= '0;
    end else begin
      walk_pipe_valid <= {walk_pipe_valid[1:0], walk_accept};
    end
  end

  always_ff @(posedge clk) begin
    walk_pipe_tag[0] <= walk_tag;
    walk_pipe_tag[1] <= walk_pipe_tag[0];
    walk_pipe_tag[2] <= walk_pipe_tag[1];
  end

  // ==========================================================================
  // Ring settings
  // ==========================================================================

  // Local copies, since the ring registers change only while every flow is
  // disabled. A unit number within the window is the flow's ring number
  // above the unit offset.
  logic [33:0] ring_base;
  logic [7:0]  ring_base_next;
  logic [4:0]  ring_log2;

  always_ff @(posedge clk) begin
    ring_base      <= cr_ring_base;
    ring_base_next <= cr_ring_base[39:32] + 8'd1;
    ring_log2      <= cr_ring_log2;
  end

  function automatic logic [12:0] ring_number(input logic [4:0] flow, input logic [4:0] log2);
    logic [12:0] number;
    number = '0;
    for (int r = 13; r <= 21; r++) begin
      if (log2 == 5'(r)) begin
        number = 13'(flow) << (r - 13);
      end
    end
    return number;
  endfunction

  // ==========================================================================
  // Entry FIFO
  // ==========================================================================

  // Entries hold the slice's beat address, beat count less one and
  // last-beat bytes, formed as the index entry arrives. The head of the FIFO is kept in
  // registers, so the burst generator starts from flops.
  // Arrays with a clock gate for each entry are packed. Synthesis takes an
  // unpacked array for a memory, and leaves one written on several clocks
  // unmapped.
  /* verilator lint_off MULTIDRIVEN */
  logic [ENTRY_DEPTH-1:0][39:5] entry_addr;
  logic [ENTRY_DEPTH-1:0][12:0] entry_left;
  logic [ENTRY_DEPTH-1:0][4:0]  entry_bytes;
  slice_tag_t [ENTRY_DEPTH-1:0] entry_tag;
  /* verilator lint_on MULTIDRIVEN */
  logic [2:0]  entry_wr;
  logic [2:0]  entry_rd;
  logic [3:0]  entry_stored;
  logic [12:0] walk_number;
  logic [39:5] push_addr;
  logic [12:0] push_left;
  logic [4:0]  push_bytes;
  logic        head_valid;
  logic [39:5] head_addr;
  logic [12:0] head_left;
  logic        head_many;
  logic [4:0]  head_bytes;
  slice_tag_t  head_tag;
  logic        head_free;
  logic        head_from_fifo;
  logic        head_from_push;
  logic        store_push;

  assign entry_push  = split_valid;
  assign entry_count = entry_stored + 4'(head_valid);

  always_ff @(posedge clk) begin
    walk_number <= ring_number(walk_pipe_tag[1].flow, ring_log2);
  end

  // The walk's entry is summed over two cycles: the low 13 bits of the unit
  // as the index data arrives, the rest with that carry in the next cycle.
  logic [13:0] split_low;
  logic [12:0] split_high;
  logic [12:0] split_left;
  logic [4:0]  split_bytes;
  slice_tag_t  split_tag;
  logic [13:0] push_middle;

  always_ff @(posedge clk) begin
    if (rst) begin
      split_valid <= 1'b0;
    end else begin
      split_valid <= walk_pipe_valid[2];
    end
  end

  always_ff @(posedge clk) begin
    split_low   <= {1'b0, ring_base[12:0]} + {1'b0, idx_wk_data[30:18]};
    split_high  <= walk_number | 13'(idx_wk_data[38:31]);
    split_left  <= 13'((idx_wk_data[17:0] - 18'd1) >> 5);
    split_bytes <= idx_wk_data[4:0] - 5'd1;
    split_tag   <= walk_pipe_tag[2];
  end

  assign push_middle = 14'(({1'b0, ring_base[25:13], 1'b1} + {1'b0, split_high, split_low[13]}) >> 1);
  assign push_addr   = {push_middle[13] ? ring_base_next : ring_base[33:26], push_middle[12:0], split_low[12:0], 1'b0};
  assign push_left   = split_left;
  assign push_bytes  = split_bytes;

  assign head_free      = !head_valid || entry_pop;
  assign head_from_fifo = head_free && entry_stored != 4'd0;
  assign head_from_push = head_free && entry_stored == 4'd0 && entry_push;
  assign store_push     = entry_push && !head_from_push;

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_wr     <= '0;
      entry_rd     <= '0;
      entry_stored <= '0;
      head_valid   <= 1'b0;
    end else begin
      if (store_push) begin
        entry_wr <= entry_wr + 3'd1;
      end
      if (head_from_fifo) begin
        entry_rd <= entry_rd + 3'd1;
      end
      entry_stored <= entry_stored + 4'(store_push) - 4'(head_from_fifo);
      head_valid   <= head_from_fifo || head_from_push || (head_valid && !entry_pop);
    end
  end

  // entries, one clock gate each
  for (genvar i = 0; i < ENTRY_DEPTH; i++) begin : gen_entry
    logic entry_load;
    logic entry_clk;

    assign entry_load = store_push && entry_wr == 3'(i);

    fsync_clk_gate u_gate (
      .clk         (clk),
      .enable      (entry_load),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_addr[i]  <= push_addr;
      entry_left[i]  <= push_left;
      entry_bytes[i] <= push_bytes;
      entry_tag[i]   <= split_tag;
    end
  end

  // head entry
  logic head_load;
  logic head_clk;

  assign head_load = head_from_fifo || head_from_push;

  fsync_clk_gate u_gate_head (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (head_from_fifo) begin
      head_addr  <= entry_addr[entry_rd];
      head_left  <= entry_left[entry_rd];
      head_many  <= entry_left[entry_rd][12:4] != 9'd0;
      head_bytes <= entry_bytes[entry_rd];
      head_tag   <= entry_tag[entry_rd];
    end else begin
      head_addr  <= push_addr;
      head_left  <= push_left;
      head_many  <= push_left[12:4] != 9'd0;
      head_bytes <= push_bytes;
      head_tag   <= split_tag;
    end
  end

  // ==========================================================================
  // Burst generator
  // ==========================================================================

  // Beat counts are kept less one, as on mem_arlen. A burst never crosses
  // 4 KB. When one ends at a page end, the generator steps the page number
  // in a cycle of its own, so no carry runs through the page number in the
  // cycle of a burst.
  logic         gen_busy;
  logic         gen_fresh;
  logic         gen_step;
  logic         gen_skip;
  logic [39:12] gen_page;
  logic [11:5]  gen_low;
  logic [12:0]  gen_left;
  logic [4:0]   gen_last_bytes;
  slice_tag_t   gen_tag;
  logic         gen_load;
  logic         gen_active;
  logic         gen_advance;
  logic [12:0]  tick_number;
  logic [39:5]  tick_addr;
  logic [17:0]  tick_length;
  logic         tick_direct;
  logic [39:5]  other_addr;
  logic [39:5]  cur_addr;
  logic [12:0]  cur_left;
  logic [4:0]   cur_last_bytes;
  slice_tag_t   cur_tag;
  logic [3:0]   burst_last;
  logic         at_boundary;
  logic         slice_end;
  logic         burst_go;

  assign gen_idle    = !gen_busy;
  assign gen_load    = !gen_busy && (tick_entry || head_valid);
  assign entry_pop   = gen_load && !tick_entry;
  assign gen_active  = (gen_busy && !gen_step && !gen_skip) || gen_load;

  // A tick read gives the length in bytes. Its first burst is formed from
  // the length at once. When the slice needs more bursts, the generator
  // takes it in the next cycle with that burst already sent.
  //
  // The tick's flow is known two cycles before its index entry, so the
  // flow's ring start, its upper bits and their increment are registered
  // ahead. The index adds the low 13 bits of the ring base as the entry
  // leaves the macro, which leaves an 8-bit sum and the upper select for
  // the cycle of the entry.
  logic [13:0]  start_plain;
  logic [13:8]  start_plus;
  logic [20:13] tick_start;
  logic [12:0]  tick_upper;
  logic [12:0]  tick_upper_next;
  logic [8:0]   tick_sum_high;

  always_ff @(posedge clk) begin
    tick_number <= ring_number(tkr_flow, ring_log2);
  end

  assign start_plain = {1'b0, ring_base[25:13]} + {1'b0, tick_number};
  assign start_plus  = 6'(({1'b0, ring_base[25:13]} + {1'b0, tick_number} + 14'h100) >> 8);

  always_ff @(posedge clk) begin
    tick_start      <= start_plain[7:0];
    tick_upper      <= {start_plain[13] ? ring_base_next : ring_base[33:26], start_plain[12:8]};
    tick_upper_next <= {start_plus[13] ? ring_base_next : ring_base[33:26], start_plus[12:8]};
  end

  assign tick_sum_high = {1'b0, tick_start} + {1'b0, idx_tk_data[38:31]} + 9'(idx_tk_low[13]);
  assign tick_length   = idx_tk_data[17:0];
  assign tick_addr     = {tick_sum_high[8] ? tick_upper_next : tick_upper,
                          tick_sum_high[7:0], idx_tk_low[12:0], 1'b0};

  // The tick address arrives last, so it is selected last.
  assign tick_direct = !gen_busy && tick_entry;
  assign other_addr  = gen_busy ? {gen_page, gen_low} : head_addr;
  assign cur_addr    = tick_direct ? tick_addr : other_addr;

  always_comb begin
    if (gen_busy) begin
      cur_left       = gen_left;
      cur_last_bytes = gen_last_bytes;
      cur_tag        = gen_tag;
    end else if (tick_entry) begin
      cur_left       = 13'((tick_length - 18'd1) >> 5);
      cur_last_bytes = tick_length[4:0] - 5'd1;
      cur_tag        = tick_tag;
    end else begin
      cur_left       = head_left;
      cur_last_bytes = head_bytes;
      cur_tag        = head_tag;
    end
  end

  // Split at 16 beats and at the 4 KB boundary. The split is formed for
  // each source beside the others and selected last, so the source select
  // does not run through the split logic.
  typedef struct packed {
    logic [3:0] last;
    logic       at_boundary;
    logic       slice_end;
  } split_t;

  function automatic split_t split_burst(input logic [11:5] low, input logic many, input logic [3:0] rest);
    split_t     split;
    logic       near;
    logic [3:0] boundary;
    near     = low[11:9] == 3'b111;
    boundary = ~low[8:5];
    split.last = many ? 4'd15 : rest;
    if (near && boundary < split.last) begin
      split.last = boundary;
    end
    split.at_boundary = near && split.last == boundary;
    split.slice_end   = !many && (!near || rest <= boundary);
    return split;
  endfunction

  split_t split_gen;
  split_t split_tick;
  split_t split_head;
  split_t split;

  assign split_gen   = split_burst(gen_low, gen_left[12:4] != 9'd0, gen_left[3:0]);
  assign split_tick  = split_burst(tick_addr[11:5],
                                  tick_length[17:10] != 8'd0 || (tick_length[9] && tick_length[8:0] != 9'd0),
                                  tick_length[8:5] - 4'(tick_length[4:0] == 5'd0));
  assign split_head  = split_burst(head_addr[11:5], head_many, head_left[3:0]);
  assign split       = gen_busy ? split_gen : (tick_entry ? split_tick : split_head);

  assign burst_last  = split.last;
  assign at_boundary = split.at_boundary;
  assign slice_end   = split.slice_end;
  assign gen_advance = burst_go || (gen_busy && gen_skip);

  always_ff @(posedge clk) begin
    if (rst) begin
      gen_busy <= 1'b0;
      gen_step <= 1'b0;
      gen_skip <= 1'b0;
    end else if (gen_load && tick_entry) begin
      gen_busy <= !(burst_go && slice_end);
      gen_step <= 1'b0;
      gen_skip <= burst_go && !slice_end;
    end else if (gen_advance) begin
      gen_busy <= !slice_end;
      gen_step <= at_boundary && !slice_end;
      gen_skip <= 1'b0;
    end else if (gen_load) begin
      gen_busy <= 1'b1;
    end else if (gen_step) begin
      gen_step <= 1'b0;
    end
  end

  // page number
  logic burst_page_load;
  logic burst_page_clk;

  assign burst_page_load = gen_load || gen_advance || gen_step;

  fsync_clk_gate u_gate_burst_page (
    .clk         (clk),
    .enable      (burst_page_load),
    .test_enable (scan_en),
    .gated_clk   (burst_page_clk)
  );

  always_ff @(posedge burst_page_clk) begin
    if (gen_load || gen_advance) begin
      gen_page <= cur_addr[39:12];
    end else begin
      gen_page[25:12] <= gen_page[25:12] + 14'd1;
      gen_page[39:26] <= gen_page[39:26] + 14'(&gen_page[25:12]);
    end
  end

  // unit within the page and beats left
  logic burst_span_load;
  logic burst_span_clk;

  assign burst_span_load = gen_load || gen_advance;

  fsync_clk_gate u_gate_burst_span (
    .clk         (clk),
    .enable      (burst_span_load),
    .test_enable (scan_en),
    .gated_clk   (burst_span_clk)
  );

  always_ff @(posedge burst_span_clk) begin
    if (gen_advance && !(gen_load && tick_entry)) begin
      // A burst that does not end the slice takes 16 beats or runs to the
      // page end, so both counts left are summed beside the split.
      gen_low  <= 7'(({cur_addr[11:5], 1'b1} + {3'd0, burst_last, 1'b1}) >> 1);
      gen_left <= at_boundary ? cur_left + {9'h1ff, cur_addr[8:5]} : cur_left - 13'd16;
    end else begin
      gen_low  <= cur_addr[11:5];
      gen_left <= cur_left;
    end
  end

  // slice marks
  logic burst_tag_load;
  logic burst_tag_clk;

  assign burst_tag_load = gen_load;

  fsync_clk_gate u_gate_burst_tag (
    .clk         (clk),
    .enable      (burst_tag_load),
    .test_enable (scan_en),
    .gated_clk   (burst_tag_clk)
  );

  always_ff @(posedge burst_tag_clk) begin
    gen_last_bytes <= cur_last_bytes;
    gen_tag        <= cur_tag;
  end

  always_ff @(posedge clk) begin
    if (gen_load || burst_go) begin
      gen_fresh <= gen_load && !burst_go;
    end
  end

  // ==========================================================================
  // Burst queue and read address channel
  // ==========================================================================

  // The generator fills the queue whenever it has room, and a burst that
  // finds the queue empty goes to the address port at once, which takes one
  // edge off the tick's first read. The port input mem_arready reaches only
  // the port registers, the queue pointers and the record write.
  /* verilator lint_off MULTIDRIVEN */
  logic [1:0][39:5]  bq_addr;
  burst_meta_t [1:0] bq_meta;
  /* verilator lint_on MULTIDRIVEN */
  logic          bq_wr;
  logic          bq_rd;
  logic [1:0]    bq_count;
  logic          bq_push;
  logic          bq_pop;
  logic [9:0]    buffer_used;
  logic [7:0]    meta_wr;
  logic [7:0]    meta_rside;
  logic [7:0]    meta_egress;
  logic          meta_room;
  logic [5:0]    frame_wr;
  logic [5:0]    frame_rside;
  logic [5:0]    frame_egress;
  logic          queue_ok;
  logic          bypass_ok;
  logic          ar_free;
  logic          ar_load;
  logic          read_go;
  logic          tx_take;
  logic          landing;
  burst_meta_t   new_meta;
  burst_meta_t   ar_meta;
  logic [39:5]   ar_addr;

  assign burst_go = gen_active && bq_count != 2'd2;

  always_comb begin
    new_meta.tag         = cur_tag;
    new_meta.frame_start = cur_tag.first && (!gen_busy || gen_fresh);
    new_meta.beats       = burst_last;
    new_meta.slice_end   = slice_end;
    new_meta.last_bytes  = cur_last_bytes;
  end

  // Read only when the buffer has room for every beat outstanding. A burst
  // is added to the buffer count, and a beat taken from it, one cycle late,
  // so the check leaves room for one more full burst, and every burst is
  // checked as a full one.
  logic buffer_room;
  logic frame_room;

  assign buffer_room = 32'(buffer_used) + 32 <= BUFFER_BEATS;
  assign frame_room  = (frame_wr - frame_egress) < 6'(FRAME_DEPTH - 1);
  assign meta_room   = (meta_wr - meta_egress) < 8'(META_DEPTH - 1);
  assign queue_ok    = buffer_room && meta_room && (frame_room || !bq_meta[bq_rd].frame_start);
  assign bypass_ok   = buffer_room && meta_room && (frame_room || !new_meta.frame_start);
  assign ar_free   = !mem_arvalid || mem_arready;
  assign ar_load   = ar_free && (bq_count != 2'd0 ? queue_ok : burst_go && bypass_ok);
  assign bq_pop    = ar_load && bq_count != 2'd0;
  assign bq_push   = burst_go && !(ar_load && bq_count == 2'd0);
  assign ar_meta   = bq_count != 2'd0 ? bq_meta[bq_rd] : new_meta;
  assign ar_addr   = bq_count == 2'd0 && tick_direct ? tick_addr : (bq_count != 2'd0 ? bq_addr[bq_rd] : other_addr);

  always_ff @(posedge clk) begin
    if (rst) begin
      bq_wr    <= 1'b0;
      bq_rd    <= 1'b0;
      bq_count <= '0;
    end else begin
      if (bq_push) begin
        bq_wr <= !bq_wr;
      end
      if (bq_pop) begin
        bq_rd <= !bq_rd;
      end
      bq_count <= bq_count + 2'(bq_push) - 2'(bq_pop);
    end
  end

  // written for every new burst, and kept only when the burst is queued
  for (genvar i = 0; i < 2; i++) begin : gen_bq
    logic bq_load;
    logic bq_clk;

    assign bq_load = burst_go && bq_wr == 1'(i);

    fsync_clk_gate u_gate (
      .clk         (clk),
      .enable      (bq_load),
      .test_enable (scan_en),
      .gated_clk   (bq_clk)
    );

    always_ff @(posedge bq_clk) begin
      bq_addr[i] <= cur_addr;
      bq_meta[i] <= new_meta;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      mem_arvalid <= 1'b0;
    end else if (ar_free) begin
      mem_arvalid <= ar_load;
    end
  end

  always_ff @(posedge clk) begin
    if (ar_load) begin
      mem_araddr <= {ar_addr, 5'd0};
      mem_arlen  <= 8'(ar_meta.beats);
    end
  end

  logic          taken;
  logic          record_valid;
  burst_meta_t   record;

  always_ff @(posedge clk) begin
    if (rst) begin
      record_valid <= 1'b0;
      taken        <= 1'b0;
      buffer_used  <= '0;
    end else begin
      record_valid <= ar_load;
      taken        <= landing;
      buffer_used  <= buffer_used + (record_valid ? 10'(record.beats) + 10'd1 : 10'd0) - 10'(taken);
    end
  end

  // The beat count and frame start are held at zero without a record,
  // because the gate netlist passes their unknown values into buffer_used
  // and frame_wr even while record_valid is low.
  always_ff @(posedge clk) begin
    record <= ar_meta;
    if (rst || !ar_load) begin
      record.beats       <= '0;
      record.frame_start <= 1'b0;
    end
  end

  // ==========================================================================
  // Burst records
  // ==========================================================================

  // Written one cycle after the address, long before its data can return,
  // and read by the data side for the send's end and by the egress for
  // packet marks. The room checks above keep one record free for the
  // write still pending.
  /* verilator lint_off MULTIDRIVEN */
  burst_record_t [META_DEPTH-1:0] meta;
  /* verilator lint_on MULTIDRIVEN */
  frame_record_t                  frames [FRAME_DEPTH];

  // The end marks of every record start cleared, so that the read-ahead
  // copy of a record not yet written holds no unknown end in simulation.
  // Every record is loaded in reset, its other fields from the record
  // register. They are read only after the record is written again.
  for (genvar i = 0; i < META_DEPTH; i++) begin : gen_meta
    logic meta_load;
    logic meta_clk;

    assign meta_load = rst || (record_valid && meta_wr[6:0] == 7'(i));

    fsync_clk_gate u_gate (
      .clk         (clk),
      .enable      (meta_load),
      .test_enable (scan_en),
      .gated_clk   (meta_clk)
    );

    always_ff @(posedge meta_clk) begin
      meta[i].first      <= record.tag.first;
      meta[i].last       <= rst ? 1'b0 : record.tag.last;
      meta[i].beats      <= record.beats;
      meta[i].slice_end  <= rst ? 1'b0 : record.slice_end;
      meta[i].last_bytes <= record.last_bytes;
    end
  end

  always_ff @(posedge clk) begin
    if (record_valid && record.frame_start) begin
      frames[frame_wr[4:0]].flow        <= record.tag.flow;
      frames[frame_wr[4:0]].repeat_send <= record.tag.repeat_send;
    end
  end

  // record write pointer
  logic meta_wr_load;
  logic meta_wr_clk;

  assign meta_wr_load = rst || record_valid;

  fsync_clk_gate u_gate_meta_wr (
    .clk         (clk),
    .enable      (meta_wr_load),
    .test_enable (scan_en),
    .gated_clk   (meta_wr_clk)
  );

  always_ff @(posedge meta_wr_clk) begin
    meta_wr <= rst ? 8'd0 : meta_wr + 8'd1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_wr <= '0;
    end else if (record_valid && record.frame_start) begin
      frame_wr <= frame_wr + 6'd1;
    end
  end

  // ==========================================================================
  // Read data port and send completion
  // ==========================================================================

  logic         r_valid;
  logic [255:0] r_data;
  logic         r_last;
  logic [1:0]   r_resp;
  logic [9:0]   r_index;
  logic         rside_end;
  logic [4:0]   rside_flow;

  always_ff @(posedge clk) begin
    if (rst) begin
      mem_rready <= 1'b0;
      r_valid    <= 1'b0;
    end else begin
      mem_rready <= 1'b1;
      r_valid    <= mem_rvalid && mem_rready;
    end
  end

  always_ff @(posedge clk) begin
    r_data <= mem_rdata;
    r_last <= mem_rlast;
    r_resp <= mem_rresp;
  end

  // A send is done after the last beat of its last burst has arrived.
  assign rside_end  = meta[meta_rside[6:0]].slice_end && meta[meta_rside[6:0]].last;
  assign rside_flow = frames[frame_rside[4:0]].flow;

  // record read pointer of the data side
  logic meta_rside_load;
  logic meta_rside_clk;

  assign meta_rside_load = rst || (r_valid && r_last);

  fsync_clk_gate u_gate_meta_rside (
    .clk         (clk),
    .enable      (meta_rside_load),
    .test_enable (scan_en),
    .gated_clk   (meta_rside_clk)
  );

  always_ff @(posedge meta_rside_clk) begin
    meta_rside <= rst ? 8'd0 : meta_rside + 8'd1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_rside   <= '0;
      rd_done_valid <= 1'b0;
      ev_mem_rerr   <= 1'b0;
    end else begin
      if (r_valid && r_last && rside_end) begin
        frame_rside <= frame_rside + 6'd1;
      end
      rd_done_valid <= r_valid && r_last && rside_end;
      ev_mem_rerr   <= r_valid && r_resp != 2'b00;
    end
  end

  always_ff @(posedge clk) begin
    rd_done_flow <= rside_flow;
  end

  assign ev_frame_sent = rd_done_valid;

  // ==========================================================================
  // Read buffer banks
  // ==========================================================================

  // Beat n lives in bank n[0] at row n[8:1]. An arriving beat is written in
  // the next cycle without fail, and the egress read takes the other bank or
  // waits a cycle. Reads and writes both alternate banks, so after one such
  // wait they keep to opposite banks. The one write register serves both
  // banks, since only one bank is written in a cycle.
  logic         bank_ce    [2];
  logic         bank_we    [2];
  logic [7:0]   bank_addr  [2];
  logic [255:0] bank_wdata;
  logic [255:0] bank_rdata [2];
  logic [9:0]   issue_ptr;
  logic [9:0]   written;
  logic         read_bank;
  logic         write_bank;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    fsync_sram_256x256 u_buffer (
      .clk   (clk),
      .ce    (bank_ce[b]),
      .we    (bank_we[b]),
      .addr  (bank_addr[b]),
      .wdata (bank_wdata),
      .rdata (bank_rdata[b])
    );
  end

  assign read_bank  = issue_ptr[0];
  assign write_bank = r_index[0];

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (rst) begin
        bank_ce[b] <= 1'b0;
        bank_we[b] <= 1'b0;
      end else begin
        bank_ce[b] <= (r_valid && write_bank == 1'(b)) || (read_go && read_bank == 1'(b));
        bank_we[b] <= r_valid && write_bank == 1'(b);
      end
    end
  end

  always_ff @(posedge clk) begin
    bank_wdata <= r_data;
    for (int b = 0; b < 2; b++) begin
      bank_addr[b] <= r_valid && write_bank == 1'(b) ? r_index[8:1] : issue_ptr[8:1];
    end
  end

  // beats arrived
  logic arrival_load;
  logic arrival_clk;

  assign arrival_load = rst || r_valid;

  fsync_clk_gate u_gate_arrival (
    .clk         (clk),
    .enable      (arrival_load),
    .test_enable (scan_en),
    .gated_clk   (arrival_clk)
  );

  always_ff @(posedge arrival_clk) begin
    if (rst) begin
      r_index <= '0;
      written <= '0;
    end else begin
      r_index <= r_index + 10'd1;
      written <= written + 10'd1;
    end
  end

  // ==========================================================================
  // Egress reads and port
  // ==========================================================================

  // A bank read is issued only while the two output entries and the three
  // skid entries have a place for its beat beside the reads in flight, so no
  // beat is ever dropped. Five places are needed for a stall to cost no idle
  // cycle. A beat is read three cycles before it can leave, tx_tready reaches
  // the registered counts a cycle late, and a read that pauses for one cycle
  // while beats arrive is held one more, for the bank being written. The place
  // test reads only registered counts, so tx_tready reaches just the read
  // pointer, the count and tx_tvalid.
  logic [3:0]    egress_beat;
  burst_record_t egress_meta;
  frame_record_t egress_frame;
  /* verilator lint_off MULTIDRIVEN */
  burst_record_t [1:0] ahead_meta;
  frame_record_t [1:0] ahead_frame;
  /* verilator lint_on MULTIDRIVEN */
  logic [7:0]    ahead_ptr;
  logic [5:0]    ahead_frame_ptr;
  logic [4:0]    meta_sel  [META_QUARTERS];
  logic [3:0]    frame_sel [FRAME_HALVES];
  burst_record_t meta_quarter [META_QUARTERS];
  frame_record_t frame_half   [FRAME_HALVES];
  burst_record_t ahead_next;
  frame_record_t ahead_next_frame;
  logic          taken_burst;
  logic          taken_frame;
  logic          ahead_wr;
  logic          ahead_rd;
  logic [1:0]    ahead_count;
  logic          ahead_fill;
  logic          ahead_take;
  beat_meta_t    load_meta;
  logic          out_free;
  logic [1:0]    out_count;
  logic          out_wr;
  logic          out_rd;
  logic          out_write;
  logic          place_free;
  /* verilator lint_off MULTIDRIVEN */
  logic [1:0][255:0] out_data;
  logic [1:0][30:0]  out_keep;
  logic [1:0]        out_last;
  logic [1:0][4:0]   out_dest;
  logic [1:0][2:0]   out_user;
  /* verilator lint_on MULTIDRIVEN */
  logic [1:0]    rp_valid;
  logic [LANE_GROUPS-1:0] lane_bank;
  logic [255:0]  landing_data;
  logic [9:0]    load_ptr;
  /* verilator lint_off MULTIDRIVEN */
  logic [SKID_DEPTH-1:0][255:0] skid_data;
  beat_meta_t [SKID_DEPTH-1:0]  skid_meta;
  /* verilator lint_on MULTIDRIVEN */
  logic [1:0]    skid_count;
  logic [1:0]    skid_wr;
  logic          skid_push;
  logic          skid_pop;
  logic          skid_change;
  logic [LANE_GROUPS-1:0] skid_held;
  logic [1:0]    skid_head [LANE_GROUPS];
  logic [255:0]  entry_data;
  beat_meta_t    entry_meta;
  logic          start_wait;
  logic          start_ready;

  // Busy period start
  // Once the read side has emptied, the egress waits for START_BEATS beats
  // or a whole frame in the buffer before it reads again. The walk's first
  // read lands about 6 cycles after the tick's, and a send switch can wait
  // 3 more for the next flow's visit, so a run of one-beat slices would
  // otherwise leave gaps early in the busy period.
  always_ff @(posedge clk) begin
    if (rst) begin
      start_wait  <= 1'b1;
      start_ready <= 1'b0;
    end else begin
      if (buffer_used == 10'd0) begin
        start_wait <= 1'b1;
      end else if (read_go) begin
        start_wait <= 1'b0;
      end
      start_ready <= written - issue_ptr >= 10'(START_BEATS) || frame_rside != frame_egress;
    end
  end

  assign tx_take      = tx_tvalid && tx_tready;
  assign landing      = rp_valid[1];
  assign egress_meta  = ahead_meta[ahead_rd];
  assign egress_frame = ahead_frame[ahead_rd];
  assign place_free   = 3'(out_count) + 3'(skid_count) + 3'(rp_valid[0]) + 3'(rp_valid[1]) <
                        3'(EGRESS_PLACES);
  assign read_go      = issue_ptr != written && !(r_valid && write_bank == read_bank) &&
                        (start_ready || !start_wait) && place_free;

  always_comb begin
    load_meta.flow  = egress_frame.flow;
    load_meta.user  = {egress_frame.repeat_send, egress_meta.last, egress_meta.first};
    load_meta.last  = egress_meta.slice_end && egress_beat == egress_meta.beats;
    load_meta.bytes = load_meta.last ? egress_meta.last_bytes : 5'd31;
  end

  // bank registers, then the macro
  logic issue_load;
  logic issue_clk;

  assign issue_load = rst || read_go;

  fsync_clk_gate u_gate_issue (
    .clk         (clk),
    .enable      (issue_load),
    .test_enable (scan_en),
    .gated_clk   (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    if (rst) begin
      issue_ptr <= '0;
    end else begin
      issue_ptr <= issue_ptr + 10'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rp_valid <= '0;
    end else begin
      rp_valid <= {rp_valid[0], read_go};
    end
  end

  // Burst records, with their frame's record, are read ahead into two
  // registers in order, so the egress works from flops. A record is
  // complete long before its data can reach the egress.
  assign ahead_fill = ahead_count != 2'd2 && ahead_ptr != meta_wr;
  assign ahead_take = landing && egress_beat == egress_meta.beats;

  // Read-ahead selects by entry group
  // The low index bits select inside a group of entries, whose registers
  // sit together, so each group of records has its own copy of them, and
  // the top bits of ahead_ptr and ahead_frame_ptr pick the group. No select
  // net then drives every record (one copy drove about 770 mux selects, and
  // its repair nets missed the slew limit after routing). Each copy counts
  // from its own output, which keeps synthesis from merging them.
  always_comb begin
    for (int quarter = 0; quarter < META_QUARTERS; quarter++) begin
      meta_quarter[quarter] = meta[{2'(quarter), meta_sel[quarter]}];
    end
    for (int half = 0; half < FRAME_HALVES; half++) begin
      frame_half[half] = frames[{1'(half), frame_sel[half]}];
    end
    ahead_next       = meta_quarter[ahead_ptr[6:5]];
    ahead_next_frame = frame_half[ahead_frame_ptr[4]];
  end

  // The record pointer and its select copies step together, under one
  // clock gate. The frame pointer and its copies keep their enable, which
  // depends on the record read.
  logic ahead_step_load;
  logic ahead_step_clk;

  assign ahead_step_load = rst || ahead_fill;

  fsync_clk_gate u_gate_ahead_step (
    .clk         (clk),
    .enable      (ahead_step_load),
    .test_enable (scan_en),
    .gated_clk   (ahead_step_clk)
  );

  always_ff @(posedge ahead_step_clk) begin
    if (rst) begin
      meta_sel  <= '{default: '0};
      ahead_ptr <= '0;
      ahead_wr  <= 1'b0;
    end else begin
      for (int quarter = 0; quarter < META_QUARTERS; quarter++) begin
        meta_sel[quarter] <= meta_sel[quarter] + 5'd1;
      end
      ahead_ptr <= ahead_ptr + 8'd1;
      ahead_wr  <= !ahead_wr;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_sel       <= '{default: '0};
      ahead_frame_ptr <= '0;
    end else if (ahead_fill && ahead_next.slice_end && ahead_next.last) begin
      for (int half = 0; half < FRAME_HALVES; half++) begin
        frame_sel[half] <= frame_sel[half] + 4'd1;
      end
      ahead_frame_ptr <= ahead_frame_ptr + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ahead_rd    <= 1'b0;
      ahead_count <= '0;
    end else begin
      if (ahead_take) begin
        ahead_rd <= !ahead_rd;
      end
      ahead_count <= ahead_count + 2'(ahead_fill) - 2'(ahead_take);
    end
  end

  for (genvar i = 0; i < 2; i++) begin : gen_ahead
    logic ahead_load;
    logic ahead_clk;

    assign ahead_load = ahead_fill && ahead_wr == 1'(i);

    fsync_clk_gate u_gate (
      .clk         (clk),
      .enable      (ahead_load),
      .test_enable (scan_en),
      .gated_clk   (ahead_clk)
    );

    always_ff @(posedge ahead_clk) begin
      ahead_meta[i]  <= ahead_next;
      ahead_frame[i] <= ahead_next_frame;
    end
  end

  // beats followed as they leave the banks, with the bank select below
  logic egress_load;
  logic egress_clk;

  assign egress_load = rst || landing;

  fsync_clk_gate u_gate_egress (
    .clk         (clk),
    .enable      (egress_load),
    .test_enable (scan_en),
    .gated_clk   (egress_clk)
  );

  always_ff @(posedge egress_clk) begin
    if (rst) begin
      load_ptr    <= '0;
      egress_beat <= '0;
    end else begin
      load_ptr <= load_ptr + 10'd1;
      if (egress_beat == egress_meta.beats) begin
        egress_beat <= '0;
      end else begin
        egress_beat <= egress_beat + 4'd1;
      end
    end
  end

  // The record pointers that free room for the read side count a cycle
  // late, so tx_tready reaches no increment.
  always_ff @(posedge clk) begin
    if (rst) begin
      taken_burst  <= 1'b0;
      taken_frame  <= 1'b0;
      meta_egress  <= '0;
      frame_egress <= '0;
    end else begin
      taken_burst  <= ahead_take;
      taken_frame  <= ahead_take && egress_meta.slice_end && egress_meta.last;
      meta_egress  <= meta_egress + 8'(taken_burst);
      frame_egress <= frame_egress + 6'(taken_frame);
    end
  end

  // Bank select by lane group
  // Beats alternate between the banks, so the bank of a landing beat is bit
  // 0 of load_ptr. Each group of four byte lanes has its own copy of that
  // bit, so that no select net drives all 256 data bits. Each copy toggles
  // from its own output, which keeps synthesis from merging them.
  always_ff @(posedge egress_clk) begin
    if (rst) begin
      lane_bank <= '0;
    end else begin
      lane_bank <= ~lane_bank;
    end
  end

  always_comb begin
    for (int group = 0; group < LANE_GROUPS; group++) begin
      landing_data[group*GROUP_BITS +: GROUP_BITS] = lane_bank[group] ?
                                                     bank_rdata[1][group*GROUP_BITS +: GROUP_BITS] :
                                                     bank_rdata[0][group*GROUP_BITS +: GROUP_BITS];
    end
  end

  // Skid entries
  // A landing beat goes to an output entry only while every skid entry is
  // empty, so beats keep their order. The skid head has a copy for each lane
  // group, as the bank select above, and each copy steps from its own output.
  assign out_free    = out_count != 2'd2;
  assign out_write   = out_free && (landing || skid_count != 2'd0);
  assign skid_pop    = out_free && skid_count != 2'd0;
  assign skid_push   = landing && (!out_free || skid_count != 2'd0);
  assign skid_change = skid_count == 2'd0 ? skid_push : skid_count == 2'd1 && skid_pop && !skid_push;

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_count <= '0;
      skid_wr    <= '0;
    end else begin
      skid_count <= skid_count + 2'(skid_push) - 2'(skid_pop);
      if (skid_push) begin
        skid_wr <= skid_wr == 2'(SKID_DEPTH - 1) ? 2'd0 : skid_wr + 2'd1;
      end
    end
  end

  // skid select copies
  logic skid_held_load;
  logic skid_held_clk;
  logic skid_head_load;
  logic skid_head_clk;

  assign skid_held_load = rst || skid_change;
  assign skid_head_load = rst || skid_pop;

  fsync_clk_gate u_gate_skid_held (
    .clk         (clk),
    .enable      (skid_held_load),
    .test_enable (scan_en),
    .gated_clk   (skid_held_clk)
  );

  fsync_clk_gate u_gate_skid_head (
    .clk         (clk),
    .enable      (skid_head_load),
    .test_enable (scan_en),
    .gated_clk   (skid_head_clk)
  );

  always_ff @(posedge skid_held_clk) begin
    if (rst) begin
      skid_held <= '0;
    end else begin
      skid_held <= ~skid_held;
    end
  end

  always_ff @(posedge skid_head_clk) begin
    for (int group = 0; group < LANE_GROUPS; group++) begin
      if (rst || skid_head[group] == 2'(SKID_DEPTH - 1)) begin
        skid_head[group] <= 2'd0;
      end else begin
        skid_head[group] <= skid_head[group] + 2'd1;
      end
    end
  end

  for (genvar i = 0; i < SKID_DEPTH; i++) begin : gen_skid
    logic skid_load;
    logic skid_clk;

    assign skid_load = skid_push && skid_wr == 2'(i);

    fsync_clk_gate u_gate (
      .clk         (clk),
      .enable      (skid_load),
      .test_enable (scan_en),
      .gated_clk   (skid_clk)
    );

    always_ff @(posedge skid_clk) begin
      skid_data[i] <= landing_data;
      skid_meta[i] <= load_meta;
    end
  end

  always_comb begin
    for (int group = 0; group < LANE_GROUPS; group++) begin
      entry_data[group*GROUP_BITS +: GROUP_BITS] = skid_held[group] ?
                                                   skid_data[skid_head[group]][group*GROUP_BITS +: GROUP_BITS] :
                                                   landing_data[group*GROUP_BITS +: GROUP_BITS];
    end
    entry_meta = skid_held[0] ? skid_meta[skid_head[0]] : load_meta;
  end

  // Output entries
  always_ff @(posedge clk) begin
    if (rst) begin
      out_count <= '0;
      out_wr    <= 1'b0;
      out_rd    <= 1'b0;
      tx_tvalid <= 1'b0;
    end else begin
      if (out_write) begin
        out_wr <= !out_wr;
      end
      if (tx_take) begin
        out_rd <= !out_rd;
      end
      out_count <= out_count + 2'(out_write) - 2'(tx_take);
      tx_tvalid <= out_count + 2'(out_write) - 2'(tx_take) != 2'd0;
    end
  end

  for (genvar i = 0; i < 2; i++) begin : gen_out
    logic out_load;
    logic out_clk;

    assign out_load = out_write && out_wr == 1'(i);

    fsync_clk_gate u_gate (
      .clk         (clk),
      .enable      (out_load),
      .test_enable (scan_en),
      .gated_clk   (out_clk)
    );

    always_ff @(posedge out_clk) begin
      out_data[i] <= entry_data;
      out_keep[i] <= 31'h7FFF_FFFF >> (5'd31 - entry_meta.bytes);
      out_last[i] <= entry_meta.last;
      out_dest[i] <= entry_meta.flow;
      out_user[i] <= entry_meta.user;
    end
  end

  // An entry is never written while it is presented, so the port holds its
  // beat until taken. Byte 0 of every beat is valid, so its strobe is tied
  // high rather than kept in a flop that holds 1 only after its first load.
  // out_keep holds the strobes of bytes 31 to 1.
  assign tx_tdata = out_data[out_rd];
  assign tx_tkeep = {out_keep[out_rd], 1'b1};
  assign tx_tlast = out_last[out_rd];
  assign tx_tdest = out_dest[out_rd];
  assign tx_tuser = out_user[out_rd];

  // ==========================================================================
  // Checks
  // ==========================================================================

  // The checks wait for a first reset, because a simulation may start from
  // random register values, and for a reset after any cycle with scan_en
  // high, because every gated bank then loads on each edge and the copies
  // of a select part from their counts. The register feeds only the checks.
  /* verilator lint_off PROCASSINIT */
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end else if (scan_en) begin
      reset_seen <= 1'b0;
    end
  end
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk) begin
    if (reset_seen && !rst) begin
      assert (!(sq_pop && 32'(sq_flow) >= NUM_FLOWS));
      assert (!(tick_entry && !idx_tk_data_valid));
      assert (walk_pipe_valid[2] == idx_wk_data_valid);
      assert (issue_ptr - load_ptr == 10'(rp_valid[0]) + 10'(rp_valid[1]));
      assert (lane_bank == {LANE_GROUPS{load_ptr[0]}});
      assert (!(landing && ahead_count == 2'd0));
      assert (3'(out_count) + 3'(skid_count) + 3'(rp_valid[0]) + 3'(rp_valid[1]) <= 3'(EGRESS_PLACES));
      assert (!(skid_push && !skid_pop && skid_count == 2'(SKID_DEPTH)));
      assert (skid_held == {LANE_GROUPS{skid_count != 2'd0}});
      for (int group = 0; group < LANE_GROUPS; group++) begin
        assert (skid_head[group] == skid_head[0]);
      end
      assert (3'(skid_wr) == (3'(skid_head[0]) + 3'(skid_count)) % 3'(SKID_DEPTH));
      for (int quarter = 0; quarter < META_QUARTERS; quarter++) begin
        assert (meta_sel[quarter] == ahead_ptr[4:0]);
      end
      for (int half = 0; half < FRAME_HALVES; half++) begin
        assert (frame_sel[half] == ahead_frame_ptr[3:0]);
      end
      assert (!(r_valid && r_index - load_ptr >= 10'(BUFFER_BEATS)));
    end
  end

endmodule
