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

  // send queue and hints from the scheduler
  input  logic          sq_valid,
  input  logic [4:0]    sq_flow,
  output logic          sq_pop,
  input  logic          visit_valid,
  input  logic [4:0]    visit_flow,
  input  logic          tick_read_maybe,
  input  logic          tkr_valid,
  input  logic [4:0]    tkr_flow,
  input  logic [1:0]    tkr_slot,

  // slot table view and requests
  output logic [4:0]    rd_view_flow,
  input  logic [1:0]    rd_view_slot,
  input  logic          rd_view_repeat,
  input  logic [20:0]   rd_view_start,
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
  output logic          ev_repeat,
  output logic          ev_mem_rerr
);

endmodule
