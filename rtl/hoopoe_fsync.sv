// ============================================================================
// hoopoe_fsync.sv
// Hoopoe-FSYNC frame synchronizer top
// ============================================================================

module hoopoe_fsync #(
  parameter int NUM_FLOWS = 24
) (
  // clocks and resets
  input  logic         core_clk,
  input  logic         rx_clk,
  input  logic         ref_clk,
  input  logic         cfg_clk,
  input  logic         scan_clk,
  input  logic         core_rst_n,
  input  logic         rx_rst_n,
  input  logic         ref_rst_n,
  input  logic         cfg_rst_n,

  // ingress stream
  input  logic [255:0] rx_tdata,
  input  logic [31:0]  rx_tkeep,
  input  logic         rx_tlast,
  input  logic         rx_tvalid,
  input  logic [4:0]   rx_tdest,
  input  logic [1:0]   rx_tuser,
  output logic         rx_tready,

  // memory port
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
  output logic [39:0]  mem_araddr,
  output logic [7:0]   mem_arlen,
  output logic         mem_arvalid,
  input  logic         mem_arready,
  input  logic [255:0] mem_rdata,
  input  logic [1:0]   mem_rresp,
  input  logic         mem_rlast,
  input  logic         mem_rvalid,
  output logic         mem_rready,

  // egress stream
  output logic [255:0] tx_tdata,
  output logic [31:0]  tx_tkeep,
  output logic         tx_tlast,
  output logic         tx_tvalid,
  output logic [4:0]   tx_tdest,
  output logic [2:0]   tx_tuser,
  input  logic         tx_tready,

  // station time
  input  logic [63:0]  st_time,

  // register port
  input  logic         reg_req,
  input  logic         reg_we,
  // bits [1:0] of a word address are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  reg_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  // test
  input  logic         test_mode,
  input  logic         scan_en,
  // scan_in is connected when the chains are stitched
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  // ==========================================================================
  // Clocks
  // ==========================================================================

  logic core_clock;
  logic rx_clock;
  logic ref_clock;
  logic cfg_clock;

  fsync_occ u_occ_a (
    .pll_clk   (core_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .clk_out   (core_clock)
  );

  fsync_occ u_occ_b (
    .pll_clk   (rx_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .clk_out   (rx_clock)
  );

  fsync_clk_mux u_ref_clock_mux (
    .clk_a   (ref_clk),
    .clk_b   (scan_clk),
    .select  (test_mode),
    .clk_out (ref_clock)
  );

  fsync_clk_mux u_cfg_clock_mux (
    .clk_a   (cfg_clk),
    .clk_b   (scan_clk),
    .select  (test_mode),
    .clk_out (cfg_clock)
  );

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic core_rst_sync;
  logic core_rst_stage;
  logic core_rst;
  logic rx_rst;
  logic ref_rst;
  logic cfg_rst;

  fsync_rst_sync u_core_rst_sync (
    .clk       (core_clock),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst       (core_rst_sync)
  );

  // two-stage core reset tree
  always_ff @(posedge core_clock) begin
    core_rst_stage <= core_rst_sync;
    core_rst       <= core_rst_stage;
  end

  fsync_rst_sync u_rx_rst_sync (
    .clk       (rx_clock),
    .rst_n_in  (rx_rst_n),
    .test_mode (test_mode),
    .rst       (rx_rst)
  );

  fsync_rst_sync u_ref_rst_sync (
    .clk       (ref_clock),
    .rst_n_in  (ref_rst_n),
    .test_mode (test_mode),
    .rst       (ref_rst)
  );

  fsync_rst_sync u_cfg_rst_sync (
    .clk       (cfg_clock),
    .rst_n_in  (cfg_rst_n),
    .test_mode (test_mode),
    .rst       (cfg_rst)
  );

  // peer copies for the crossings
  logic core_rst_rx;
  logic core_rst_ref;
  logic core_rst_cfg;
  logic ref_rst_core;
  logic cfg_rst_core;
  logic time_ref_rst;
  logic time_core_rst;

  fsync_rst_sync #(
    .PEER_COPY (1'b1)
  ) u_core_rst_rx (
    .clk       (rx_clock),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst       (core_rst_rx)
  );

  fsync_rst_sync #(
    .PEER_COPY (1'b1)
  ) u_core_rst_ref (
    .clk       (ref_clock),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst       (core_rst_ref)
  );

  fsync_rst_sync #(
    .PEER_COPY (1'b1)
  ) u_core_rst_cfg (
    .clk       (cfg_clock),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst       (core_rst_cfg)
  );

  fsync_rst_sync #(
    .PEER_COPY (1'b1)
  ) u_ref_rst_core (
    .clk       (core_clock),
    .rst_n_in  (ref_rst_n),
    .test_mode (test_mode),
    .rst       (ref_rst_core)
  );

  fsync_rst_sync #(
    .PEER_COPY (1'b1)
  ) u_cfg_rst_core (
    .clk       (core_clock),
    .rst_n_in  (cfg_rst_n),
    .test_mode (test_mode),
    .rst       (cfg_rst_core)
  );

  assign time_ref_rst  = ref_rst || core_rst_ref;
  assign time_core_rst = core_rst || ref_rst_core;

  // ==========================================================================
  // Ingress and crossing buffer
  // ==========================================================================

  logic          xb_wr_valid;
  logic          xb_wr_ready;
  logic [255:0]  xb_wr_data;
  logic [15:0]   xb_wr_side;

  fsync_ingress #(
    .NUM_FLOWS (NUM_FLOWS)
  ) u_ingress (
    .clk         (rx_clock),
    .rst         (rx_rst),
    .core_rst    (core_rst_rx),
    .rx_tdata    (rx_tdata),
    .rx_tkeep    (rx_tkeep),
    .rx_tlast    (rx_tlast),
    .rx_tvalid   (rx_tvalid),
    .rx_tdest    (rx_tdest),
    .rx_tuser    (rx_tuser),
    .rx_tready   (rx_tready),
    .xb_wr_valid (xb_wr_valid),
    .xb_wr_ready (xb_wr_ready),
    .xb_wr_data  (xb_wr_data),
    .xb_wr_side  (xb_wr_side)
  );

  logic          xb_hold;
  logic          xb_flush_done;
  logic [7:0]    xb_wr_ptr;
  logic [6:0]    xb_scan_base;
  logic          xb_scan_advance;
  logic [15:0]   xb_scan_side;
  logic          xb_scan_next_abort;
  logic          xb_rd_en;
  logic [6:0]    xb_rd_addr;
  logic [255:0]  xb_rd_data;
  logic [7:0]    xb_free_ptr;

  fsync_xbuf u_xbuf (
    .clk                (core_clock),
    .rst                (core_rst),
    .rx_clk             (rx_clock),
    .rx_rst             (rx_rst),
    .rx_core_rst        (core_rst_rx),
    .xb_wr_valid        (xb_wr_valid),
    .xb_wr_ready        (xb_wr_ready),
    .xb_wr_data         (xb_wr_data),
    .xb_wr_side         (xb_wr_side),
    .xb_hold            (xb_hold),
    .xb_flush_done      (xb_flush_done),
    .xb_wr_ptr          (xb_wr_ptr),
    .xb_scan_base       (xb_scan_base),
    .xb_scan_advance    (xb_scan_advance),
    .xb_scan_side       (xb_scan_side),
    .xb_scan_next_abort (xb_scan_next_abort),
    .xb_rd_en           (xb_rd_en),
    .xb_rd_addr         (xb_rd_addr),
    .xb_rd_data         (xb_rd_data),
    .xb_free_ptr        (xb_free_ptr)
  );

  // ==========================================================================
  // Writer, slot table and slice index
  // ==========================================================================

  logic [39:6]   cr_ring_base;
  logic [4:0]    cr_ring_log2;
  logic [31:0]   cr_flow_enable;
  logic [NUM_FLOWS-1:0] wv_rows;
  logic [21:0]   wv_wp;
  logic          wv_open;
  logic [1:0]    wv_open_slot;
  logic [20:0]   wv_open_start;
  logic [6:0]    wv_open_slices;
  logic [3:0]    wv_free;
  logic          wv_live_other;
  logic [20:0]   wv_rp_other;
  logic [1:0]    wv_oldest_slot;
  logic [20:0]   wv_read_ptr;
  logic          wv_discard;
  logic          wq_valid;
  logic [4:0]    wq_flow;
  logic [NUM_FLOWS-1:0] wq_rows;
  logic [1:0]    wq_slot;
  logic          wq_drop;
  logic          wq_drop_uncounted;
  logic          wq_drop_new;
  logic          wq_alloc;
  logic [20:0]   wq_alloc_start;
  logic          wq_slice;
  logic [6:0]    wq_slices;
  logic [21:0]   wq_wp;
  logic          wq_close;
  logic          wq_discard;
  logic          wq_room;
  logic [1:0]    wq_room_slot;
  logic          wq_room_need_slot;
  logic          wq_disable;
  logic          room_resp_valid;
  logic          room_resp_refused;
  logic          disable_done;
  logic          wq_end_valid;
  logic [4:0]    wq_end_flow;
  logic [1:0]    wq_end_slot;
  logic [15:0]   wq_end_seq;
  logic          wq_end_full;
  logic [15:0]   wb_done_seq;
  logic          iw_valid;
  logic [1:0]    iw_bank;
  logic [10:0]   iw_row;
  logic [38:0]   iw_data;
  logic          iw_frame_end;
  logic [3:0]    iw_space;
  logic          ev_slice;
  logic          ev_protocol_error;
  logic          ev_mem_werr;

  fsync_writer #(
    .NUM_FLOWS (NUM_FLOWS)
  ) u_writer (
    .clk                (core_clock),
    .rst                (core_rst),
    .scan_en            (scan_en),
    .cr_ring_base       (cr_ring_base),
    .cr_ring_log2       (cr_ring_log2),
    .cr_flow_enable     (cr_flow_enable),
    .xb_hold            (xb_hold),
    .xb_flush_done      (xb_flush_done),
    .xb_wr_ptr          (xb_wr_ptr),
    .xb_scan_base       (xb_scan_base),
    .xb_scan_advance    (xb_scan_advance),
    .xb_scan_side       (xb_scan_side),
    .xb_scan_next_abort (xb_scan_next_abort),
    .xb_rd_en           (xb_rd_en),
    .xb_rd_addr         (xb_rd_addr),
    .xb_rd_data         (xb_rd_data),
    .xb_free_ptr        (xb_free_ptr),
    .wv_rows            (wv_rows),
    .wv_wp              (wv_wp),
    .wv_open            (wv_open),
    .wv_open_slot       (wv_open_slot),
    .wv_open_start      (wv_open_start),
    .wv_open_slices     (wv_open_slices),
    .wv_free            (wv_free),
    .wv_live_other      (wv_live_other),
    .wv_rp_other        (wv_rp_other),
    .wv_oldest_slot     (wv_oldest_slot),
    .wv_read_ptr        (wv_read_ptr),
    .wv_discard         (wv_discard),
    .wq_valid           (wq_valid),
    .wq_flow            (wq_flow),
    .wq_rows            (wq_rows),
    .wq_slot            (wq_slot),
    .wq_drop            (wq_drop),
    .wq_drop_uncounted  (wq_drop_uncounted),
    .wq_drop_new        (wq_drop_new),
    .wq_alloc           (wq_alloc),
    .wq_alloc_start     (wq_alloc_start),
    .wq_slice           (wq_slice),
    .wq_slices          (wq_slices),
    .wq_wp              (wq_wp),
    .wq_close           (wq_close),
    .wq_discard         (wq_discard),
    .wq_room            (wq_room),
    .wq_room_slot       (wq_room_slot),
    .wq_room_need_slot  (wq_room_need_slot),
    .wq_disable         (wq_disable),
    .room_resp_valid    (room_resp_valid),
    .room_resp_refused  (room_resp_refused),
    .disable_done       (disable_done),
    .wq_end_valid       (wq_end_valid),
    .wq_end_flow        (wq_end_flow),
    .wq_end_slot        (wq_end_slot),
    .wq_end_seq         (wq_end_seq),
    .wq_end_full        (wq_end_full),
    .wb_done_seq        (wb_done_seq),
    .iw_valid           (iw_valid),
    .iw_bank            (iw_bank),
    .iw_row             (iw_row),
    .iw_data            (iw_data),
    .iw_frame_end       (iw_frame_end),
    .iw_space           (iw_space),
    .mem_awaddr         (mem_awaddr),
    .mem_awlen          (mem_awlen),
    .mem_awvalid        (mem_awvalid),
    .mem_awready        (mem_awready),
    .mem_wdata          (mem_wdata),
    .mem_wstrb          (mem_wstrb),
    .mem_wlast          (mem_wlast),
    .mem_wvalid         (mem_wvalid),
    .mem_wready         (mem_wready),
    .mem_bresp          (mem_bresp),
    .mem_bvalid         (mem_bvalid),
    .mem_bready         (mem_bready),
    .ev_slice           (ev_slice),
    .ev_protocol_error  (ev_protocol_error),
    .ev_mem_werr        (ev_mem_werr)
  );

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
  logic [4:0]    rd_view_flow;
  logic [1:0]    rd_view_slot;
  logic          rd_view_repeat;
  logic [6:0]    rd_view_slices;
  logic          rd_start_valid;
  logic [4:0]    rd_start_flow;
  logic          rd_done_valid;
  logic [4:0]    rd_done_flow;
  logic          cmp_valid;
  logic [4:0]    cmp_flow;
  logic [1:0]    cmp_slot;
  logic          cmp_ready;
  logic          slot_alloc_valid;
  logic [4:0]    slot_alloc_flow;
  logic [1:0]    slot_alloc_slot;
  logic          iw_frame_written;
  logic [4:0]    st_flow;
  logic [13:0]   st_status;
  logic          ev_frame_ready;
  logic [2:0]    ev_frames_dropped;

  fsync_slots #(
    .NUM_FLOWS (NUM_FLOWS)
  ) u_slots (
    .clk                (core_clock),
    .rst                (core_rst),
    .scan_en            (scan_en),
    .cr_flow_enable     (cr_flow_enable),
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
    .rd_view_flow       (rd_view_flow),
    .rd_view_slot       (rd_view_slot),
    .rd_view_repeat     (rd_view_repeat),
    .rd_view_slices     (rd_view_slices),
    .rd_start_valid     (rd_start_valid),
    .rd_start_flow      (rd_start_flow),
    .rd_done_valid      (rd_done_valid),
    .rd_done_flow       (rd_done_flow),
    .cmp_valid          (cmp_valid),
    .cmp_flow           (cmp_flow),
    .cmp_slot           (cmp_slot),
    .cmp_ready          (cmp_ready),
    .slot_alloc_valid   (slot_alloc_valid),
    .slot_alloc_flow    (slot_alloc_flow),
    .slot_alloc_slot    (slot_alloc_slot),
    .wv_rows            (wv_rows),
    .wv_wp              (wv_wp),
    .wv_open            (wv_open),
    .wv_open_slot       (wv_open_slot),
    .wv_open_start      (wv_open_start),
    .wv_open_slices     (wv_open_slices),
    .wv_free            (wv_free),
    .wv_live_other      (wv_live_other),
    .wv_rp_other        (wv_rp_other),
    .wv_oldest_slot     (wv_oldest_slot),
    .wv_read_ptr        (wv_read_ptr),
    .wv_discard         (wv_discard),
    .wq_valid           (wq_valid),
    .wq_flow            (wq_flow),
    .wq_rows            (wq_rows),
    .wq_slot            (wq_slot),
    .wq_drop            (wq_drop),
    .wq_drop_uncounted  (wq_drop_uncounted),
    .wq_drop_new        (wq_drop_new),
    .wq_alloc           (wq_alloc),
    .wq_alloc_start     (wq_alloc_start),
    .wq_slice           (wq_slice),
    .wq_slices          (wq_slices),
    .wq_wp              (wq_wp),
    .wq_close           (wq_close),
    .wq_discard         (wq_discard),
    .wq_room            (wq_room),
    .wq_room_slot       (wq_room_slot),
    .wq_room_need_slot  (wq_room_need_slot),
    .wq_disable         (wq_disable),
    .room_resp_valid    (room_resp_valid),
    .room_resp_refused  (room_resp_refused),
    .disable_done       (disable_done),
    .wq_end_valid       (wq_end_valid),
    .wq_end_flow        (wq_end_flow),
    .wq_end_slot        (wq_end_slot),
    .wq_end_seq         (wq_end_seq),
    .wq_end_full        (wq_end_full),
    .wb_done_seq        (wb_done_seq),
    .iw_frame_written   (iw_frame_written),
    .st_flow            (st_flow),
    .st_status          (st_status),
    .ev_frame_ready     (ev_frame_ready),
    .ev_frames_dropped  (ev_frames_dropped)
  );

  logic          idx_tk_claim;
  logic          idx_tk_valid;
  logic [10:0]   idx_tk_row;
  logic          idx_tk_data_valid;
  logic [38:0]   idx_tk_data;
  logic [13:0]   idx_tk_low;
  logic          idx_wk_valid;
  logic [1:0]    idx_wk_bank;
  logic [10:0]   idx_wk_row;
  logic          idx_wk_ready;
  logic          idx_wk_data_valid;
  logic [38:0]   idx_wk_data;

  fsync_index u_index (
    .clk               (core_clock),
    .rst               (core_rst),
    .scan_en           (scan_en),
    .idx_tk_claim      (idx_tk_claim),
    .idx_tk_valid      (idx_tk_valid),
    .idx_tk_row        (idx_tk_row),
    .idx_tk_base       (cr_ring_base[18:6]),
    .idx_tk_data_valid (idx_tk_data_valid),
    .idx_tk_data       (idx_tk_data),
    .idx_tk_low        (idx_tk_low),
    .idx_wk_valid      (idx_wk_valid),
    .idx_wk_bank       (idx_wk_bank),
    .idx_wk_row        (idx_wk_row),
    .idx_wk_ready      (idx_wk_ready),
    .idx_wk_data_valid (idx_wk_data_valid),
    .idx_wk_data       (idx_wk_data),
    .iw_valid          (iw_valid),
    .iw_bank           (iw_bank),
    .iw_row            (iw_row),
    .iw_data           (iw_data),
    .iw_frame_end      (iw_frame_end),
    .iw_space          (iw_space),
    .iw_frame_written  (iw_frame_written)
  );

  // ==========================================================================
  // Timestamp loop, scheduler and reader
  // ==========================================================================

  logic [63:0]   core_time;
  logic [4:0]    tll_view_flow;
  logic [31:0]   tll_elig_stamp;
  logic [3:0]    tll_stamp_valid;
  logic [3:0]    tll_elig_sticky;
  logic          elig_set_valid;
  logic [4:0]    elig_set_flow;
  logic [3:0]    elig_set_mask;

  fsync_tll #(
    .NUM_FLOWS (NUM_FLOWS)
  ) u_tll (
    .clk              (core_clock),
    .rst              (core_rst),
    .scan_en          (scan_en),
    .cr_flow_enable   (cr_flow_enable),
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

  logic          ctx_wen;
  logic [4:0]    ctx_waddr;
  logic [91:0]   ctx_wdata;
  logic [91:0]   ctx_wmask;
  logic          core_time_valid;
  logic          sq_valid;
  logic [4:0]    sq_flow;
  logic          sq_pop;
  logic          tkr_valid;
  logic [4:0]    tkr_flow;
  logic [1:0]    tkr_slot;
  logic          ev_tick_late;
  logic          ev_repeat;

  fsync_sched #(
    .NUM_FLOWS (NUM_FLOWS)
  ) u_sched (
    .clk                (core_clock),
    .rst                (core_rst),
    .scan_en            (scan_en),
    .cfg_clk            (cfg_clock),
    .cfg_rst            (cfg_rst),
    .ctx_wen            (ctx_wen),
    .ctx_waddr          (ctx_waddr),
    .ctx_wdata          (ctx_wdata),
    .ctx_wmask          (ctx_wmask),
    .cr_flow_enable     (cr_flow_enable),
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

  logic          ev_frame_sent;
  logic          ev_mem_rerr;

  fsync_reader #(
    .NUM_FLOWS (NUM_FLOWS)
  ) u_reader (
    .clk               (core_clock),
    .rst               (core_rst),
    .scan_en           (scan_en),
    .cr_ring_base      (cr_ring_base),
    .cr_ring_log2      (cr_ring_log2),
    .sq_valid          (sq_valid),
    .sq_flow           (sq_flow),
    .sq_pop            (sq_pop),
    .tkr_valid         (tkr_valid),
    .tkr_flow          (tkr_flow),
    .tkr_slot          (tkr_slot),
    .rd_view_flow      (rd_view_flow),
    .rd_view_slot      (rd_view_slot),
    .rd_view_repeat    (rd_view_repeat),
    .rd_view_slices    (rd_view_slices),
    .rd_start_valid    (rd_start_valid),
    .rd_start_flow     (rd_start_flow),
    .rd_done_valid     (rd_done_valid),
    .rd_done_flow      (rd_done_flow),
    .idx_tk_data       (idx_tk_data),
    .idx_tk_low        (idx_tk_low),
    .idx_tk_data_valid (idx_tk_data_valid),
    .idx_wk_valid      (idx_wk_valid),
    .idx_wk_bank       (idx_wk_bank),
    .idx_wk_row        (idx_wk_row),
    .idx_wk_ready      (idx_wk_ready),
    .idx_wk_data       (idx_wk_data),
    .idx_wk_data_valid (idx_wk_data_valid),
    .mem_araddr        (mem_araddr),
    .mem_arlen         (mem_arlen),
    .mem_arvalid       (mem_arvalid),
    .mem_arready       (mem_arready),
    .mem_rdata         (mem_rdata),
    .mem_rresp         (mem_rresp),
    .mem_rlast         (mem_rlast),
    .mem_rvalid        (mem_rvalid),
    .mem_rready        (mem_rready),
    .tx_tdata          (tx_tdata),
    .tx_tkeep          (tx_tkeep),
    .tx_tlast          (tx_tlast),
    .tx_tvalid         (tx_tvalid),
    .tx_tdest          (tx_tdest),
    .tx_tuser          (tx_tuser),
    .tx_tready         (tx_tready),
    .ev_frame_sent     (ev_frame_sent),
    .ev_mem_rerr       (ev_mem_rerr)
  );

  // ==========================================================================
  // Station time and registers
  // ==========================================================================

  fsync_time u_time (
    .ref_clk         (ref_clock),
    .ref_rst         (time_ref_rst),
    .st_time         (st_time),
    .clk             (core_clock),
    .rst             (time_core_rst),
    .scan_en         (scan_en),
    .core_time       (core_time),
    .core_time_valid (core_time_valid)
  );

  fsync_regs #(
    .NUM_FLOWS (NUM_FLOWS)
  ) u_regs (
    .cfg_clk           (cfg_clock),
    .cfg_rst           (cfg_rst),
    .core_rst_cfg      (core_rst_cfg),
    .reg_req           (reg_req),
    .reg_we            (reg_we),
    .reg_addr          (reg_addr[15:2]),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .ctx_wen           (ctx_wen),
    .ctx_waddr         (ctx_waddr),
    .ctx_wdata         (ctx_wdata),
    .ctx_wmask         (ctx_wmask),
    .clk               (core_clock),
    .rst               (core_rst),
    .scan_en           (scan_en),
    .cfg_rst_core      (cfg_rst_core),
    .cr_ring_base      (cr_ring_base),
    .cr_ring_log2      (cr_ring_log2),
    .cr_flow_enable    (cr_flow_enable),
    .core_time_valid   (core_time_valid),
    .fs_view_flow      (st_flow),
    .fs_view_status    (st_status),
    .ev_slice          (ev_slice),
    .ev_frame_ready    (ev_frame_ready),
    .ev_frames_dropped (ev_frames_dropped),
    .ev_frame_sent     (ev_frame_sent),
    .ev_repeat         (ev_repeat),
    .ev_tick_late      (ev_tick_late),
    .ev_protocol_error (ev_protocol_error),
    .ev_mem_werr       (ev_mem_werr),
    .ev_mem_rerr       (ev_mem_rerr)
  );

  // ==========================================================================
  // Test
  // ==========================================================================

  // tied low until the chains are stitched on the placed database
  assign scan_out = '0;

endmodule
