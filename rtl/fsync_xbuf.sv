// ============================================================================
// fsync_xbuf.sv
// Two-clock crossing buffer for ingress beats
// ============================================================================

module fsync_xbuf (
  input  logic         clk,
  input  logic         rst,
  input  logic         rx_clk,
  input  logic         rx_rst,
  input  logic         rx_core_rst,

  // rx write port
  input  logic         xb_wr_valid,
  output logic         xb_wr_ready,
  input  logic [255:0] xb_wr_data,
  input  logic [15:0]  xb_wr_side,

  // core read port
  output logic         xb_hold,
  input  logic         xb_flush_done,
  output logic [7:0]   xb_wr_ptr,
  input  logic [6:0]   xb_scan_base,
  input  logic         xb_scan_advance,
  output logic [15:0]  xb_scan_side,
  output logic         xb_scan_next_abort,
  input  logic         xb_rd_en,
  input  logic [6:0]   xb_rd_addr,
  output logic [255:0] xb_rd_data,
  input  logic [7:0]   xb_free_ptr
);

  import fsync_pkg::*;

  localparam int DEPTH = 128;

  function automatic logic [7:0] to_gray(input logic [7:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [7:0] from_gray(input logic [7:0] value);
    logic [7:0] result;
    result[7] = value[7];
    for (int i = 6; i >= 0; i--) begin
      result[i] = result[i+1] ^ value[i];
    end
    return result;
  endfunction

  // ==========================================================================
  // rx side: control synchronizers
  // ==========================================================================

  logic       core_run;
  logic       run_rx;
  logic       rx_clear;
  logic [7:0] free_gray_core;

  // The rx reset does not clear this synchronizer. The rx pointers are
  // cleared only once the core side has stopped reading, so the core never
  // sees a pointer jump while it trusts the pointer.
  fsync_sync u_run_sync (
    .clk (rx_clk),
    .rst (rx_core_rst),
    .d   (core_run),
    .q   (run_rx)
  );

  assign rx_clear = rx_rst || rx_core_rst;

  // ==========================================================================
  // rx side: write pointers
  // ==========================================================================

  logic [7:0]  wr_count;
  logic [7:0]  pub_bin;
  logic [7:0]  pub_gray;
  logic [7:0]  free_gray_rx;
  logic [7:0]  free_rx;
  logic        accept;
  logic [7:0]  used_next;
  logic        ack_rx;

  logic        stage_valid;
  logic [6:0]  stage_addr;
  logic [255:0] stage_data;
  logic [14:0] stage_side;
  logic        unused_side;

  // The ingress writes without a handshake, so ready keeps room for the
  // three beats that can still follow a falling ready.
  assign accept      = xb_wr_valid && run_rx && !rx_clear;
  assign used_next   = wr_count + 8'(accept) - free_rx;
  assign unused_side = xb_wr_side[15];

  fsync_sync #(.WIDTH(8)) u_free_sync (
    .clk (rx_clk),
    .rst (!run_rx),
    .d   (free_gray_core),
    .q   (free_gray_rx)
  );

  always_ff @(posedge rx_clk) begin
    if (!run_rx) begin
      free_rx <= '0;
    end else begin
      free_rx <= from_gray(free_gray_rx);
    end
  end

  always_ff @(posedge rx_clk) begin
    if (rx_clear || !run_rx) begin
      wr_count    <= '0;
      xb_wr_ready <= 1'b0;
    end else begin
      wr_count    <= wr_count + 8'(accept);
      xb_wr_ready <= used_next <= 8'(DEPTH - 3);
    end
  end

  // write stage beside the macros
  always_ff @(posedge rx_clk) begin
    if (rx_clear || !run_rx) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= accept;
    end
  end

  always_ff @(posedge rx_clk) begin
    stage_addr <= wr_count[6:0];
    stage_data <= xb_wr_data;
    stage_side <= xb_wr_side[14:0];
  end

  // The published pointer moves at the edge on which the macros write.
  always_ff @(posedge rx_clk) begin
    if (!run_rx) begin
      pub_bin  <= '0;
      pub_gray <= '0;
    end else begin
      pub_bin  <= pub_bin + 8'(stage_valid);
      pub_gray <= to_gray(pub_bin + 8'(stage_valid));
    end
  end

  always_ff @(posedge rx_clk) begin
    ack_rx <= !rx_clear && !run_rx && pub_bin == 8'd0 && wr_count == 8'd0;
  end

  // ==========================================================================
  // Storage
  // ==========================================================================

  logic [14:0] held_side [DEPTH];

  always_ff @(posedge rx_clk) begin
    if (stage_valid) begin
      held_side[stage_addr] <= stage_side;
    end
  end

  // Even and odd entries are read into registers of their own, addressed by
  // the writer's base alone. The writer's advance comes late, so only its
  // registered parity selects between those registers after the edge.
  logic [6:0]  scan_after;
  logic [5:0]  even_index;
  logic [5:0]  odd_index;
  logic [5:0]  even_after;
  logic [5:0]  odd_after;
  logic [14:0] side_even;
  logic [14:0] side_odd;
  logic        abort_even;
  logic        abort_odd;

  assign scan_after = xb_scan_base + 7'd1;
  assign even_index = xb_scan_base[6:1] + 6'(xb_scan_base[0]);
  assign odd_index  = xb_scan_base[6:1];
  assign even_after = scan_after[6:1] + 6'(scan_after[0]);
  assign odd_after  = scan_after[6:1];

  // The crossing ends in these registers, so the core logic behind them
  // is an ordinary core path.
  always_ff @(posedge clk) begin
    side_even  <= held_side[{even_index, 1'b0}];
    side_odd   <= held_side[{odd_index, 1'b1}];
    abort_even <= held_side[{even_after, 1'b0}][SIDE_ABORT];
    abort_odd  <= held_side[{odd_after, 1'b1}][SIDE_ABORT];
  end

  // parity of the visible entry
  logic pick_odd;

  always_ff @(posedge clk) begin
    pick_odd <= xb_scan_base[0] ^ xb_scan_advance;
  end

  assign xb_scan_side       = {1'b0, pick_odd ? side_odd : side_even};
  assign xb_scan_next_abort = pick_odd ? abort_even : abort_odd;

  logic       rd_en_q;
  logic [6:0] rd_addr_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_en_q <= 1'b0;
    end else begin
      rd_en_q <= xb_rd_en;
    end
  end

  always_ff @(posedge clk) begin
    rd_addr_q <= xb_rd_addr;
  end

  for (genvar m = 0; m < 4; m++) begin : g_macro
    fsync_rf_128x64 u_rf (
      .wclk  (rx_clk),
      .wen   (stage_valid),
      .waddr (stage_addr),
      .wdata (stage_data[64*m +: 64]),
      .wmask ({64{1'b1}}),
      .rclk  (clk),
      .ren   (rd_en_q),
      .raddr (rd_addr_q),
      .rdata (xb_rd_data[64*m +: 64])
    );
  end

  // ==========================================================================
  // Core side
  // ==========================================================================

  logic [7:0] wr_gray_core;
  logic       ack_core;
  logic       rx_rst_core;
  logic [2:0] settle;
  logic       release_ok;

  always_ff @(posedge clk) begin
    if (rst) begin
      free_gray_core <= '0;
    end else begin
      free_gray_core <= to_gray(xb_free_ptr);
    end
  end

  fsync_sync #(.WIDTH(8)) u_wr_sync (
    .clk (clk),
    .rst (rst),
    .d   (pub_gray),
    .q   (wr_gray_core)
  );

  fsync_sync u_ack_sync (
    .clk (clk),
    .rst (rst),
    .d   (ack_rx),
    .q   (ack_core)
  );

  fsync_sync u_rx_rst_sync (
    .clk (clk),
    .rst (rst),
    .d   (rx_rst),
    .q   (rx_rst_core)
  );

  // The pointer is only used while the core side runs, and the rx side
  // publishes nothing until it has seen the run flag.
  always_ff @(posedge clk) begin
    if (rst || !core_run) begin
      xb_wr_ptr <= '0;
    end else begin
      xb_wr_ptr <= from_gray(wr_gray_core);
    end
  end

  // hold until the writer is idle and the rx side is cleared
  assign release_ok = xb_flush_done && ack_core && !rx_rst_core && wr_gray_core == 8'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      core_run <= 1'b0;
      settle   <= '0;
    end else if (core_run) begin
      settle <= '0;
      if (rx_rst_core) begin
        core_run <= 1'b0;
      end
    end else if (!release_ok) begin
      settle <= '0;
    end else if (settle == 3'd7) begin
      core_run <= 1'b1;
    end else begin
      settle <= settle + 3'd1;
    end
  end

  assign xb_hold = !core_run;

endmodule
