// ============================================================================
// fsync_reader.sv
// Index walk, memory reads, read buffer and egress
// ============================================================================

module fsync_reader #(
  parameter int NUM_FLOWS = 32
) (
  input  logic          clk,
  input  logic          rst,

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
  localparam int BUFFER_BEATS = 512;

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
  logic [3:0]       entry_count;
  logic             entry_push;
  logic             entry_pop;
  logic             gen_idle;

  logic             tkr_hold_valid;
  logic [4:0]       tkr_hold_flow;
  logic [1:0]       tkr_hold_slot;
  logic             tick_take;
  logic             tick_entry;
  slice_tag_t       tick_tag;
  logic             pipe_empty;

  // A tick read of the popped send may stand for the walk read of slice 0,
  // but only while nothing is ahead of it, so that entries stay in order.
  assign pipe_empty  = !walk_busy && !idx_wk_valid && walk_pipe_valid == 3'd0 &&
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
    tick_tag.flow        <= sq_flow;
    tick_tag.repeat_send <= rd_view_repeat;
    tick_tag.first       <= 1'b1;
    tick_tag.last        <= rd_view_slices <= 7'd1;
  end

  // Room in the entry FIFO is reserved for every read in flight.
  assign entry_reserved = entry_count + 4'(walk_pipe_valid[0]) + 4'(walk_pipe_valid[1]) +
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
  // Entry FIFO
  // ==========================================================================

  // Entries hold the slice's beat address, beat count and last-beat bytes,
  // formed as the index entry arrives, so the burst generator starts from
  // registers.
  logic [39:5] entry_addr  [ENTRY_DEPTH];
  logic [12:0] entry_beats [ENTRY_DEPTH];
  logic [4:0]  entry_bytes [ENTRY_DEPTH];
  slice_tag_t  entry_tag   [ENTRY_DEPTH];
  logic [2:0]  entry_wr;
  logic [2:0]  entry_rd;
  logic [25:0] walk_unit;

  assign entry_push = walk_pipe_valid[2];

  // flow and unit offset, as a unit number within the window
  always_comb begin
    walk_unit = 26'(idx_wk_data[38:18]);
    for (int r = 13; r <= 21; r++) begin
      if (cr_ring_log2 == 5'(r)) begin
        walk_unit = walk_unit | (26'(walk_pipe_tag[2].flow) << r);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_wr    <= '0;
      entry_rd    <= '0;
      entry_count <= '0;
    end else begin
      if (entry_push) begin
        entry_wr <= entry_wr + 3'd1;
      end
      if (entry_pop) begin
        entry_rd <= entry_rd + 3'd1;
      end
      entry_count <= entry_count + 4'(entry_push) - 4'(entry_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (entry_push) begin
      entry_addr[entry_wr]  <= {cr_ring_base + 34'(walk_unit), 1'b0};
      entry_beats[entry_wr] <= 13'((19'(idx_wk_data[17:0]) + 19'd31) >> 5);
      entry_bytes[entry_wr] <= 5'(idx_wk_data[17:0] - 18'd1);
      entry_tag[entry_wr]   <= walk_pipe_tag[2];
    end
  end

  // ==========================================================================
  // Burst generator
  // ==========================================================================

  logic        gen_busy;
  logic        gen_fresh;
  logic [39:5] gen_addr;
  logic [12:0] gen_left;
  logic [4:0]  gen_last_bytes;
  slice_tag_t  gen_tag;
  logic        gen_load;
  slice_tag_t  load_tag;
  logic [39:5] load_addr;
  logic [39:12] load_page_next;
  logic [12:0] load_beats;
  logic [4:0]  load_bytes;
  logic [39:6] tick_base;
  logic [25:0] tick_unit;
  logic [39:6] tick_sum;
  logic [39:12] tick_page_next;
  logic [39:12] cur_page_next;
  logic [39:5] cur_addr;
  logic [12:0] cur_left;
  logic [4:0]  cur_last_bytes;
  slice_tag_t  cur_tag;
  logic [7:0]  to_boundary;
  logic [4:0]  burst_beats;
  logic        at_boundary;
  logic        slice_end;
  logic [39:5] next_addr;
  logic        burst_go;
  logic        bq_room;
  logic        bypass;

  assign gen_idle  = !gen_busy;
  assign gen_load  = !gen_busy && (tick_entry || entry_count != 4'd0);
  assign entry_pop = gen_load && !tick_entry;

  // The flow's ring start for a tick read is formed while the index is read,
  // so only the unit offset is added when the entry arrives. The next page
  // is summed beside it instead of after it.
  always_comb begin
    tick_unit = '0;
    for (int r = 13; r <= 21; r++) begin
      if (cr_ring_log2 == 5'(r)) begin
        tick_unit = 26'(sq_flow) << r;
      end
    end
  end

  always_ff @(posedge clk) begin
    tick_base <= cr_ring_base + 34'(tick_unit);
  end

  assign tick_sum       = tick_base + 34'(idx_tk_data[38:18]);
  assign tick_page_next = 28'((tick_base + 34'(idx_tk_data[38:18]) + 34'd64) >> 6);

  assign load_tag       = tick_entry ? tick_tag : entry_tag[entry_rd];
  assign load_addr      = tick_entry ? {tick_sum, 1'b0} : entry_addr[entry_rd];
  assign load_page_next = tick_entry ? tick_page_next : entry_addr[entry_rd][39:12] + 28'd1;
  assign load_beats     = tick_entry ? 13'((19'(idx_tk_data[17:0]) + 19'd31) >> 5) : entry_beats[entry_rd];
  assign load_bytes     = tick_entry ? 5'(idx_tk_data[17:0] - 18'd1) : entry_bytes[entry_rd];

  assign cur_addr       = gen_busy ? gen_addr : load_addr;
  assign cur_page_next  = gen_busy ? gen_addr[39:12] + 28'd1 : load_page_next;
  assign cur_left       = gen_busy ? gen_left : load_beats;
  assign cur_last_bytes = gen_busy ? gen_last_bytes : load_bytes;
  assign cur_tag        = gen_busy ? gen_tag : load_tag;

  // split at 16 beats and at the 4 KB boundary
  always_comb begin
    to_boundary = 8'd128 - {1'b0, cur_addr[11:5]};
    burst_beats = 5'd16;
    if (cur_left < 13'(burst_beats)) begin
      burst_beats = 5'(cur_left);
    end
    if (to_boundary < 8'(burst_beats)) begin
      burst_beats = 5'(to_boundary);
    end
  end

  // A burst never crosses 4 KB, so only the low address bits are added
  // after the split and the page number steps by one at the boundary.
  assign at_boundary = to_boundary == 8'(burst_beats);
  assign slice_end   = cur_left <= 13'd16 && cur_left <= 13'(to_boundary);
  assign next_addr   = at_boundary ? {cur_page_next, 7'd0} :
                                     {cur_addr[39:12], cur_addr[11:5] + 7'(burst_beats)};


  always_ff @(posedge clk) begin
    if (rst) begin
      gen_busy <= 1'b0;
    end else if (burst_go) begin
      gen_busy <= !slice_end;
    end else if (gen_load) begin
      gen_busy <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (burst_go) begin
      gen_addr <= next_addr;
      gen_left <= cur_left - 13'(burst_beats);
    end else if (gen_load) begin
      gen_addr <= cur_addr;
      gen_left <= cur_left;
    end
    if (gen_load) begin
      gen_last_bytes <= cur_last_bytes;
      gen_tag        <= cur_tag;
    end
    if (gen_load || burst_go) begin
      gen_fresh <= gen_load && !burst_go;
    end
  end

  // ==========================================================================
  // Burst queue and read address channel
  // ==========================================================================

  logic [39:5]   bq_addr [2];
  burst_meta_t   bq_meta [2];
  logic          bq_wr;
  logic          bq_rd;
  logic [1:0]    bq_count;
  logic          bq_pop;
  logic [9:0]    buffer_used;
  logic [7:0]    meta_wr;
  logic [7:0]    meta_rside;
  logic [7:0]    meta_egress;
  logic          meta_room;
  logic [5:0]    frame_wr;
  logic [5:0]    frame_rside;
  logic [5:0]    frame_egress;
  logic          frame_room;
  logic          credit_ok;
  logic          ar_free;
  logic          read_go;
  logic          tx_take;
  burst_meta_t   new_meta;
  logic          bq_push;
  logic          ar_load;
  burst_meta_t   ar_meta;
  logic [39:5]   ar_addr;
  logic          new_credit_ok;
  logic          new_frame_room;

  assign bq_room = bq_count != 2'd2;

  always_comb begin
    new_meta.tag         = cur_tag;
    new_meta.frame_start = cur_tag.first && (!gen_busy || gen_fresh);
    new_meta.beats      = 4'(burst_beats - 5'd1);
    new_meta.slice_end  = slice_end;
    new_meta.last_bytes = cur_last_bytes;
  end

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

  always_ff @(posedge clk) begin
    if (bq_push) begin
      bq_addr[bq_wr] <= cur_addr;
      bq_meta[bq_wr] <= new_meta;
    end
  end

  // Read only when the buffer has room for every beat outstanding.
  assign meta_room      = (meta_wr - meta_egress) < 8'(META_DEPTH - 1);
  assign frame_room     = (frame_wr - frame_egress) < 6'(FRAME_DEPTH - 1) || !bq_meta[bq_rd].frame_start;
  assign new_frame_room = (frame_wr - frame_egress) < 6'(FRAME_DEPTH - 1) || !new_meta.frame_start;
  assign credit_ok      = 32'(buffer_used) + 16 + 32'(bq_meta[bq_rd].beats) + 1 <= BUFFER_BEATS;
  assign new_credit_ok  = 32'(buffer_used) + 32 <= BUFFER_BEATS;
  assign ar_free        = !mem_arvalid || mem_arready;
  assign bq_pop         = bq_count != 2'd0 && ar_free && credit_ok && meta_room && frame_room;

  // A burst that finds the queue empty goes to the address port at once,
  // which takes one edge off the tick's first read. Its room check assumes
  // a full burst so that it does not wait for the split. A burst is added
  // to the buffer count, and a beat taken from it, one cycle late, so both
  // checks leave room for one more full burst.
  assign bypass   = bq_count == 2'd0 && (gen_busy || gen_load) && ar_free && new_credit_ok && meta_room &&
                    new_frame_room;
  assign burst_go = (gen_busy || gen_load) && (bypass || bq_room);
  assign bq_push  = burst_go && !bypass;
  assign ar_load  = bq_pop || bypass;
  assign ar_meta  = bypass ? new_meta : bq_meta[bq_rd];
  assign ar_addr  = bypass ? cur_addr : bq_addr[bq_rd];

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

  logic       added_valid;
  logic [4:0] added_beats;
  logic       taken;

  always_ff @(posedge clk) begin
    if (rst) begin
      added_valid <= 1'b0;
      taken       <= 1'b0;
      buffer_used <= '0;
    end else begin
      added_valid <= ar_load;
      taken       <= tx_take;
      buffer_used <= buffer_used + (added_valid ? 10'(added_beats) : 10'd0) - 10'(taken);
    end
  end

  always_ff @(posedge clk) begin
    added_beats <= 5'(ar_meta.beats) + 5'd1;
  end

  // ==========================================================================
  // Burst records
  // ==========================================================================

  // Written one cycle after the address, long before its data can return,
  // and read by the data side for the send's end and by the egress for
  // packet marks. The room checks above keep one record free for the
  // write still pending.
  burst_record_t meta   [META_DEPTH];
  frame_record_t frames [FRAME_DEPTH];
  logic          record_valid;
  burst_meta_t   record;

  always_ff @(posedge clk) begin
    if (rst) begin
      record_valid <= 1'b0;
    end else begin
      record_valid <= ar_load;
    end
  end

  always_ff @(posedge clk) begin
    record <= ar_meta;
  end

  always_ff @(posedge clk) begin
    if (record_valid) begin
      meta[meta_wr[6:0]].first      <= record.tag.first;
      meta[meta_wr[6:0]].last       <= record.tag.last;
      meta[meta_wr[6:0]].beats      <= record.beats;
      meta[meta_wr[6:0]].slice_end  <= record.slice_end;
      meta[meta_wr[6:0]].last_bytes <= record.last_bytes;
    end
    if (record_valid && record.frame_start) begin
      frames[frame_wr[4:0]].flow        <= record.tag.flow;
      frames[frame_wr[4:0]].repeat_send <= record.tag.repeat_send;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      meta_wr  <= '0;
      frame_wr <= '0;
    end else if (record_valid) begin
      meta_wr <= meta_wr + 8'd1;
      if (record.frame_start) begin
        frame_wr <= frame_wr + 6'd1;
      end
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
      r_index    <= '0;
    end else begin
      mem_rready <= 1'b1;
      r_valid    <= mem_rvalid && mem_rready;
      if (r_valid) begin
        r_index <= r_index + 10'd1;
      end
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

  always_ff @(posedge clk) begin
    if (rst) begin
      meta_rside    <= '0;
      frame_rside   <= '0;
      rd_done_valid <= 1'b0;
      ev_mem_rerr   <= 1'b0;
    end else begin
      if (r_valid && r_last) begin
        meta_rside <= meta_rside + 8'd1;
        if (rside_end) begin
          frame_rside <= frame_rside + 6'd1;
        end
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

  always_ff @(posedge clk) begin
    if (rst) begin
      written <= '0;
    end else if (r_valid) begin
      written <= written + 10'd1;
    end
  end

  // ==========================================================================
  // Egress reads and port
  // ==========================================================================

  // A beat read from a bank is loaded into the port register straight from
  // the macro output, through the bank select. When the port cannot take
  // it, the beat and the reads behind it are dropped and read again, so no
  // output queue is needed. Reads go on during a stall, so that a beat is
  // landing soon after tx_tready returns. With tx_tready high no beat is
  // dropped.
  logic [3:0]    egress_beat;
  burst_record_t egress_meta;
  frame_record_t egress_frame;
  beat_meta_t    load_meta;
  logic          port_load;
  logic          landing;
  logic          drop;
  logic [1:0]    rp_valid;
  logic [1:0]    rp_bank;
  logic [9:0]    rp_index [2];
  logic [9:0]    load_ptr;

  assign tx_take      = tx_tvalid && tx_tready;
  assign port_load    = !tx_tvalid || tx_tready;
  assign landing      = rp_valid[1];
  assign drop         = landing && !port_load;
  assign egress_meta  = meta[meta_egress[6:0]];
  assign egress_frame = frames[frame_egress[4:0]];
  assign read_go      = issue_ptr != written && !(r_valid && write_bank == read_bank);

  always_comb begin
    load_meta.flow  = egress_frame.flow;
    load_meta.user  = {egress_frame.repeat_send, egress_meta.last, egress_meta.first};
    load_meta.last  = egress_meta.slice_end && egress_beat == egress_meta.beats;
    load_meta.bytes = load_meta.last ? egress_meta.last_bytes : 5'd31;
  end

  // bank registers, then the macro
  always_ff @(posedge clk) begin
    if (rst) begin
      rp_valid  <= '0;
      issue_ptr <= '0;
    end else begin
      if (drop) begin
        rp_valid  <= '0;
        issue_ptr <= rp_index[1];
      end else begin
        rp_valid <= {rp_valid[0], read_go};
        if (read_go) begin
          issue_ptr <= issue_ptr + 10'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    rp_bank     <= {rp_bank[0], read_bank};
    rp_index[0] <= issue_ptr;
    rp_index[1] <= rp_index[0];
  end

  // burst and frame records, followed beat by beat as the port loads
  always_ff @(posedge clk) begin
    if (rst) begin
      load_ptr     <= '0;
      egress_beat  <= '0;
      meta_egress  <= '0;
      frame_egress <= '0;
    end else if (landing && port_load) begin
      load_ptr <= load_ptr + 10'd1;
      if (egress_beat == egress_meta.beats) begin
        egress_beat <= '0;
        meta_egress <= meta_egress + 8'd1;
        if (egress_meta.slice_end && egress_meta.last) begin
          frame_egress <= frame_egress + 6'd1;
        end
      end else begin
        egress_beat <= egress_beat + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tx_tvalid <= 1'b0;
    end else if (port_load) begin
      tx_tvalid <= landing;
    end
  end

  always_ff @(posedge clk) begin
    if (port_load && landing) begin
      tx_tdata <= rp_bank[1] ? bank_rdata[1] : bank_rdata[0];
      tx_tdest <= load_meta.flow;
      tx_tuser <= load_meta.user;
      tx_tlast <= load_meta.last;
      tx_tkeep <= 32'hFFFF_FFFF >> (5'd31 - load_meta.bytes);
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(sq_pop && 32'(sq_flow) >= NUM_FLOWS));
      assert (!(tick_entry && !idx_tk_data_valid));
      assert (walk_pipe_valid[2] == idx_wk_data_valid);
      assert (!(landing && port_load && rp_index[1] != load_ptr));
      assert (!(r_valid && r_index - load_ptr >= 10'(BUFFER_BEATS)));
    end
  end

endmodule
