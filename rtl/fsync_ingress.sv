// ============================================================================
// fsync_ingress.sv
// Ingress stream slave and slice checks
// ============================================================================

module fsync_ingress #(
  parameter int NUM_FLOWS = 32
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         core_rst,

  // ingress stream
  input  logic [255:0] rx_tdata,
  input  logic [31:0]  rx_tkeep,
  input  logic         rx_tlast,
  input  logic         rx_tvalid,
  input  logic [4:0]   rx_tdest,
  input  logic [1:0]   rx_tuser,
  output logic         rx_tready,

  // crossing buffer write
  output logic         xb_wr_valid,
  input  logic         xb_wr_ready,
  output logic [255:0] xb_wr_data,
  output logic [15:0]  xb_wr_side
);

  import fsync_pkg::*;

  logic clear;

  assign clear = rst || core_rst;

  // ==========================================================================
  // Port registers
  // ==========================================================================

  logic         in_valid;
  logic [255:0] in_data;
  logic [31:0]  in_keep;
  logic         in_last;
  logic [4:0]   in_dest;
  logic [1:0]   in_user;

  always_ff @(posedge clk) begin
    if (clear) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= rx_tvalid && rx_tready;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= rx_tdata;
    in_keep <= rx_tkeep;
    in_last <= rx_tlast;
    in_dest <= rx_tdest;
    in_user <= rx_tuser;
  end

  // ==========================================================================
  // Slice checks
  // ==========================================================================

  logic        in_slice;
  logic        discard;
  logic [12:0] beat_count;
  logic [4:0]  slice_flow;
  logic        slice_frame_first;
  logic        slice_frame_last;

  logic        first_beat;
  logic [4:0]  beat_flow;
  logic        beat_frame_first;
  logic        beat_frame_last;
  logic        keep_full;
  logic        keep_contiguous;
  logic [4:0]  last_bytes_m1;
  logic        error_dest;
  logic        error_flow;
  logic        error_keep;
  logic        error_size;
  logic        beat_error;
  logic        push;
  logic [SIDE_BITS-1:0] push_side;

  assign first_beat       = !in_slice;
  assign beat_flow        = first_beat ? in_dest : slice_flow;
  assign beat_frame_first = first_beat ? in_user[0] : slice_frame_first;
  assign beat_frame_last  = first_beat ? in_user[1] : slice_frame_last;

  // keep rule
  assign keep_full       = &in_keep;
  assign keep_contiguous = in_keep[0] && ((in_keep[31:1] & ~in_keep[30:0]) == 31'd0);

  always_comb begin
    last_bytes_m1 = 5'd0;
    for (int i = 1; i < 32; i++) begin
      if (in_keep[i]) begin
        last_bytes_m1 = 5'(i);
      end
    end
  end

  // protocol errors
  assign error_dest = !first_beat && in_dest != slice_flow;
  assign error_flow = first_beat && {1'b0, in_dest} >= 6'(NUM_FLOWS);
  assign error_keep = in_last ? !keep_contiguous : !keep_full;
  assign error_size = beat_count == 13'(MAX_SLICE_BEATS);
  assign beat_error = error_dest || error_flow || error_keep || error_size;

  // A beat with an error goes out as the abort entry of its slice, and the
  // rest of the packet is discarded.
  assign push = in_valid && !discard;

  always_comb begin
    push_side                         = '0;
    push_side[SIDE_FLOW +: FLOW_BITS] = beat_flow;
    push_side[SIDE_SOF]               = first_beat;
    push_side[SIDE_EOF]               = in_last && !beat_error;
    push_side[SIDE_FRAME_FIRST]       = beat_frame_first;
    push_side[SIDE_FRAME_LAST]        = beat_frame_last;
    push_side[SIDE_BYTES +: 5]        = last_bytes_m1;
    push_side[SIDE_ABORT]             = beat_error;
    push_side[SIDE_BAD_FLOW]          = error_flow;
  end

  // The discard state starts set, so the tail of a slice cut by a reset is
  // dropped through its rx_tlast.
  always_ff @(posedge clk) begin
    if (clear) begin
      in_slice   <= 1'b0;
      discard    <= 1'b1;
      beat_count <= '0;
    end else if (in_valid && discard) begin
      discard <= !in_last;
    end else if (push && beat_error) begin
      in_slice   <= 1'b0;
      discard    <= !in_last;
      beat_count <= '0;
    end else if (push) begin
      in_slice   <= !in_last;
      beat_count <= in_last ? 13'd0 : beat_count + 13'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (push && first_beat) begin
      slice_flow        <= in_dest;
      slice_frame_first <= in_user[0];
      slice_frame_last  <= in_user[1];
    end
  end

  // ==========================================================================
  // Crossing buffer write and ready
  // ==========================================================================

  // The crossing buffer takes every entry offered, and its registered ready
  // keeps room for the three beats that can follow it through rx_tready and
  // the port registers.
  assign xb_wr_valid = push;
  assign xb_wr_data  = in_data;
  assign xb_wr_side  = push_side;

  always_ff @(posedge clk) begin
    if (clear) begin
      rx_tready <= 1'b0;
    end else begin
      rx_tready <= xb_wr_ready;
    end
  end

endmodule
