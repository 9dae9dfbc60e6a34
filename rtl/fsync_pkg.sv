// ============================================================================
// fsync_pkg.sv
// Shared constants of Hoopoe-FSYNC
// ============================================================================

package fsync_pkg;

  // slot states
  localparam logic [2:0] SLOT_FREE    = 3'd0;
  localparam logic [2:0] SLOT_FILLING = 3'd1;
  localparam logic [2:0] SLOT_READY   = 3'd2;
  localparam logic [2:0] SLOT_CHOSEN  = 3'd3;
  localparam logic [2:0] SLOT_SENT    = 3'd4;

  // send record states
  localparam logic [1:0] SEND_NONE    = 2'd0;
  localparam logic [1:0] SEND_QUEUED  = 2'd1;
  localparam logic [1:0] SEND_ACTIVE  = 2'd2;

  // tick request kinds
  localparam logic [1:0] TICK_NEW     = 2'd0;
  localparam logic [1:0] TICK_REPEAT  = 2'd1;

  // sizes
  localparam int FLOW_BITS       = 5;
  localparam int SLICES_PER_FRAME = 64;
  localparam int SLICE_RESERVE   = 4096;
  localparam int MAX_SLICE_BEATS = 8191;
  localparam int RING_LOG2_MIN   = 14;
  localparam int RING_LOG2_MAX   = 21;
  localparam int BURST_BEATS     = 16;

  // sideband of one crossing-buffer entry
  localparam int SIDE_FLOW        = 0;
  localparam int SIDE_SOF         = 5;
  localparam int SIDE_EOF         = 6;
  localparam int SIDE_FRAME_FIRST = 7;
  localparam int SIDE_FRAME_LAST  = 8;
  localparam int SIDE_BYTES       = 9;
  localparam int SIDE_ABORT       = 14;
  localparam int SIDE_BAD_FLOW    = 15;
  localparam int SIDE_BITS        = 16;

  // register map
  localparam logic [15:0] REG_ID             = 16'h0000;
  localparam logic [15:0] REG_CONFIG         = 16'h0004;
  localparam logic [15:0] REG_ERROR          = 16'h0008;
  localparam logic [15:0] REG_RING_BASE_LO   = 16'h0010;
  localparam logic [15:0] REG_RING_BASE_HI   = 16'h0014;
  localparam logic [15:0] REG_RING_SIZE      = 16'h0018;
  localparam logic [15:0] REG_FLOW_ENABLE    = 16'h0020;
  localparam logic [15:0] REG_CORE_STATUS    = 16'h0024;
  localparam logic [15:0] REG_CNT_BASE       = 16'h0040;
  localparam int          NUM_COUNTERS       = 8;
  localparam logic [15:0] REG_FLOW_STATUS    = 16'h0080;
  localparam logic [15:0] REG_CTX_BASE       = 16'h1000;
  localparam logic [31:0] ID_VALUE           = 32'h4653_5943;

endpackage
