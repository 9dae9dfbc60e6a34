// ============================================================================
// w_xbuf_tb.sv
// Crossing buffer bench with two clocks and rx reset
// ============================================================================

`timescale 1ps/1ps

module w_xbuf_tb;

  import fsync_pkg::*;

  logic clk = 1'b0;
  logic rx_clk = 1'b0;
  logic rst = 1'b1;
  logic rx_rst = 1'b1;
  logic rx_core_rst = 1'b1;

  always #470 clk = !clk;
  always #640 rx_clk = !rx_clk;

  int errors = 0;

  function automatic void fail(input string text);
    errors++;
    if (errors < 10) $display("ERROR %0t: %s", $time, text);
  endfunction

  // ==========================================================================
  // Design
  // ==========================================================================

  logic         xb_wr_valid = 1'b0;
  logic         xb_wr_ready;
  logic [255:0] xb_wr_data = '0;
  logic [15:0]  xb_wr_side = '0;
  logic         xb_hold;
  logic         xb_flush_done = 1'b1;
  logic [7:0]   xb_wr_ptr;
  logic [6:0]   xb_scan_base;
  logic         xb_scan_advance;
  logic [15:0]  xb_scan_side;
  logic         xb_scan_next_abort;
  logic         xb_rd_en;
  logic [6:0]   xb_rd_addr;
  logic [255:0] xb_rd_data;
  logic [7:0]   xb_free_ptr;

  fsync_xbuf u_xbuf (.*);

  // ==========================================================================
  // rx side: pushes follow a ready seen three cycles earlier
  // ==========================================================================

  logic [2:0] ready_history = '0;
  int         sent = 0;
  int         send_pct = 90;
  bit         sending = 0;

  function automatic logic [255:0] beat_data(input int n);
    return {8{32'(n) ^ 32'h5a5a_0000}};
  endfunction

  always @(negedge rx_clk) begin
    ready_history = {ready_history[1:0], xb_wr_ready};
    if (sending && ready_history[2] && $urandom_range(99) < send_pct) begin
      xb_wr_valid = 1'b1;
      xb_wr_data  = beat_data(sent);
      xb_wr_side  = 16'(sent & 16'h7fff);
      sent++;
    end else begin
      xb_wr_valid = 1'b0;
    end
  end

  // ==========================================================================
  // Core side: in-order reader
  // ==========================================================================

  logic [7:0] read_ptr = '0;
  int         expected = 0;
  int         received = 0;
  int         read_pct = 40;
  logic       read_q1 = 1'b0;
  logic       read_q2 = 1'b0;
  int         exp_q1;
  int         exp_q2;
  logic [7:0] free_ptr = '0;

  assign xb_rd_addr  = read_ptr[6:0];
  assign xb_scan_base    = read_ptr[6:0];
  assign xb_scan_advance = xb_rd_en;
  assign xb_free_ptr = free_ptr;
  assign xb_rd_en    = !xb_hold && read_ptr != xb_wr_ptr && read_pct > $urandom_range(99);

  always_ff @(posedge clk) begin
    if (xb_hold) begin
      read_ptr <= '0;
      free_ptr <= '0;
      read_q1  <= 1'b0;
      read_q2  <= 1'b0;
    end else begin
      read_q1 <= xb_rd_en;
      read_q2 <= read_q1;
      exp_q1  <= expected;
      exp_q2  <= exp_q1;
      if (xb_rd_en) begin
        // sideband of this entry was registered from the pointer of the last cycle
        if (xb_scan_side[14:0] != 15'(expected & 16'h7fff)) fail($sformatf("sideband %0d, expected %0d", xb_scan_side, expected));
        read_ptr <= read_ptr + 8'd1;
        expected <= expected + 1;
      end
      if (read_q2) begin
        if (xb_rd_data != beat_data(exp_q2)) fail($sformatf("data of beat %0d wrong", exp_q2));
        received <= received + 1;
        free_ptr <= free_ptr + 8'd1;
      end
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  task automatic rx_cycles(input int n);
    repeat (n) @(posedge rx_clk);
  endtask

  initial begin
    fork
      begin
        #(5_000_000);
        $display("BENCH FAIL watchdog");
        $finish;
      end
    join_none

    // reset release in any order
    rx_cycles(10);
    rst <= 1'b0;
    rx_cycles(3);
    rx_core_rst <= 1'b0;
    rx_cycles(2);
    rx_rst <= 1'b0;
    rx_cycles(40);
    if (xb_hold) fail("core side not released after reset");

    // streaming with the reader slower than the writer, so the buffer fills
    sending = 1;
    rx_cycles(1500);
    if (u_xbuf.wr_count - u_xbuf.free_rx < 8'd120) fail("buffer never filled");
    read_pct = 100;
    rx_cycles(300);
    sending = 0;
    rx_cycles(300);
    if (received != sent) fail($sformatf("received %0d of %0d beats", received, sent));

    // rx reset in the middle of traffic
    sending = 1;
    rx_cycles(200);
    rx_rst <= 1'b1;
    sending = 0;
    rx_cycles(5);
    xb_flush_done = 1'b0;
    rx_cycles(80);
    if (!xb_hold) fail("core side not held after rx reset");
    rx_rst <= 1'b0;
    rx_cycles(30);
    if (xb_wr_ready) fail("ready before the writer has finished");
    if (!xb_hold) fail("released before the writer has finished");
    xb_flush_done = 1'b1;
    rx_cycles(40);
    if (xb_hold) fail("not released after the writer finished");

    // the stream starts again at entry 0
    sent     = 0;
    expected = 0;
    received = 0;
    sending  = 1;
    rx_cycles(600);
    sending = 0;
    rx_cycles(300);
    if (received != sent || sent < 300) fail($sformatf("after reset received %0d of %0d beats", received, sent));

    $display("beats after reset %0d", received);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
