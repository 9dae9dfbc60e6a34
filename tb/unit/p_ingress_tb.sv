// ============================================================================
// p_ingress_tb.sv
// Ingress slice checks, abort entries and full-rate acceptance
// ============================================================================

`timescale 1ns / 1ps

module p_ingress_tb;

  import fsync_pkg::*;

  localparam int NUM_FLOWS = 24;

  logic rx_clk = 1'b0;
  logic rst = 1'b1;
  logic core_rst = 1'b0;
  int   errors = 0;

  always #0.64 rx_clk = !rx_clk;

  logic [255:0] rx_tdata = '0;
  logic [31:0]  rx_tkeep = '0;
  logic         rx_tlast = 1'b0;
  logic         rx_tvalid = 1'b0;
  logic [4:0]   rx_tdest = '0;
  logic [1:0]   rx_tuser = '0;
  logic         rx_tready;
  logic         xb_wr_valid;
  logic         xb_wr_ready = 1'b1;
  logic [255:0] xb_wr_data;
  logic [15:0]  xb_wr_side;

  fsync_ingress #(.NUM_FLOWS(NUM_FLOWS)) u_ingress (
    .clk         (rx_clk),
    .rst         (rst),
    .core_rst    (core_rst),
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

  // ==========================================================================
  // Expected entries
  // ==========================================================================

  // Beat data carries a sequence number so that every entry is traceable.
  logic [255:0] expected_data [$];
  logic [15:0]  expected_side [$];
  int           received;

  function automatic logic [15:0] side(input logic [4:0] flow, input bit sof, input bit eof,
                                       input logic [1:0] marks, input int bytes, input bit abort,
                                       input bit bad_flow);
    logic [15:0] value;
    value                         = '0;
    value[SIDE_FLOW +: FLOW_BITS] = flow;
    value[SIDE_SOF]               = sof;
    value[SIDE_EOF]               = eof;
    value[SIDE_FRAME_FIRST]       = marks[0];
    value[SIDE_FRAME_LAST]        = marks[1];
    value[SIDE_BYTES +: 5]        = 5'(bytes - 1);
    value[SIDE_ABORT]             = abort;
    value[SIDE_BAD_FLOW]          = bad_flow;
    return value;
  endfunction

  always @(posedge rx_clk) begin
    if (xb_wr_valid) begin
      received++;
      if (expected_side.size() == 0) begin
        $display("ERROR: unexpected entry %h at %0t", xb_wr_side, $realtime);
        errors++;
      end else begin
        logic [255:0] data;
        logic [15:0]  side_value;
        data       = expected_data.pop_front();
        side_value = expected_side.pop_front();
        // the byte count of an abort entry is not used
        if (side_value[SIDE_ABORT]) begin
          side_value[SIDE_BYTES +: 5] = xb_wr_side[SIDE_BYTES +: 5];
        end
        if (xb_wr_side !== side_value || (!side_value[SIDE_ABORT] && xb_wr_data !== data)) begin
          $display("ERROR: entry side %h data %h, expected %h %h", xb_wr_side, xb_wr_data[31:0],
                   side_value, data[31:0]);
          errors++;
        end
      end
    end
  end

  // ==========================================================================
  // Stream source
  // ==========================================================================

  int sequence_number;
  int offered;
  int accepted;

  // Drives one beat and waits until it is accepted. Inputs change after
  // the rising edge.
  task automatic beat(input logic [4:0] dest, input logic [1:0] user, input bit last,
                      input logic [31:0] keep, output logic [255:0] data);
    sequence_number++;
    data      = {8{32'(sequence_number)}};
    rx_tdata  = data;
    rx_tkeep  = keep;
    rx_tlast  = last;
    rx_tdest  = dest;
    rx_tuser  = user;
    rx_tvalid = 1'b1;
    do begin
      @(posedge rx_clk);
      offered++;
    end while (!rx_tready);
    accepted++;
    #0.1;
    rx_tvalid = 1'b0;
  endtask

  // A whole slice. error_at gives the beat (from 0) that is replaced by an
  // abort, or -1, and the beats after it are discarded.
  task automatic slice(input logic [4:0] dest, input logic [1:0] user, input int beats,
                       input int last_bytes, input bit expect_entries = 1'b1,
                       input int error_at = -1, input logic [4:0] error_dest = '0,
                       input logic [31:0] error_keep = '1, input bit bad_flow = 1'b0);
    logic [255:0] data;
    for (int i = 0; i < beats; i++) begin
      logic        last;
      logic [31:0] keep;
      logic [4:0]  this_dest;
      last      = i == beats - 1;
      keep      = last ? 32'((64'd1 << last_bytes) - 1) : '1;
      this_dest = dest;
      if (i == error_at) begin
        this_dest = error_dest;
        keep      = error_keep;
      end
      beat(this_dest, user, last, keep, data);
      if (expect_entries && (error_at < 0 || i <= error_at)) begin
        expected_data.push_back(data);
        if (i == error_at) begin
          expected_side.push_back(side(dest, i == 0, 1'b0, user, last ? last_bytes : 1, 1'b1, bad_flow));
        end else begin
          expected_side.push_back(side(dest, i == 0, last, user, last ? last_bytes : 32, 1'b0, 1'b0));
        end
      end
    end
  endtask

  task automatic drain();
    repeat (10) @(posedge rx_clk);
    #0.1;
    if (expected_side.size() != 0) begin
      $display("ERROR: %0d entries missing", expected_side.size());
      errors++;
      expected_side.delete();
      expected_data.delete();
    end
  endtask

  // Crossing buffer model: it takes every entry offered, drains at random
  // while random_ready is set, and keeps its ready for three more entries.
  localparam int BUFFER_DEPTH = 8;

  bit random_ready;
  int buffer_used;

  always @(posedge rx_clk) begin
    int used;
    used = buffer_used + int'(xb_wr_valid);
    if (used > 0 && (!random_ready || $urandom_range(0, 2) == 0)) begin
      used--;
    end
    if (used > BUFFER_DEPTH) begin
      $display("ERROR: crossing buffer overflow at %0t", $realtime);
      errors++;
    end
    buffer_used <= used;
    xb_wr_ready <= used <= BUFFER_DEPTH - 3;
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    repeat (4) @(posedge rx_clk);
    #0.1;
    rst = 1'b0;

    // the first slice after reset is discarded through its rx_tlast
    slice(5'd1, 2'b01, 3, 32, 1'b0);
    slice(5'd1, 2'b11, 2, 7);
    drain();

    // one beat per cycle, back to back, with rx_tvalid held high
    fork
      begin
        rx_tvalid = 1'b1;
        offered   = 0;
        accepted  = 0;
        for (int n = 0; n < 40; n++) begin
          slice(5'(n % 24), 2'(n % 4), 1 + (n % 5), 1 + n % 32);
          rx_tvalid = 1'b1;
        end
        rx_tvalid = 1'b0;
      end
    join
    $display("full rate: %0d beats in %0d offered cycles", accepted, offered);
    if (accepted != offered) begin
      $display("ERROR: beats refused at full rate");
      errors++;
    end
    drain();

    // protocol errors
    slice(5'd3, 2'b01, 4, 10, 1'b1, 2, 5'd4);
    slice(5'd3, 2'b10, 3, 10, 1'b1, 1, 5'd3, 32'h0000_00FF);
    slice(5'd3, 2'b10, 2, 10, 1'b1, 1, 5'd3, 32'h0000_0F0F);
    slice(5'd3, 2'b10, 1, 10, 1'b1, 0, 5'd3, 32'h0000_0000);
    slice(5'd23, 2'b11, 2, 1);
    slice(5'd30, 2'b11, 3, 1, 1'b1, 0, 5'd30, '1, 1'b1);
    drain();

    // a slice that reaches beat 8192 is cut there
    slice(5'd2, 2'b01, 8195, 4, 1'b1, 8191, 5'd2);
    slice(5'd2, 2'b10, 8191, 4);
    drain();

    // random ready from the crossing buffer
    random_ready = 1'b1;
    for (int n = 0; n < 200; n++) begin
      slice(5'(n % 7), 2'b11, 1 + (n % 9), 32);
    end
    random_ready = 1'b0;
    drain();

    // an rx reset in mid slice: the tail is discarded
    fork
      slice(5'd4, 2'b01, 20, 32);
      begin
        repeat (8) @(posedge rx_clk);
        #0.2 rst = 1'b1;
        repeat (3) @(posedge rx_clk);
        if (rx_tready) begin
          $display("ERROR: rx_tready high in rx reset");
          errors++;
        end
        #0.2 rst = 1'b0;
      end
    join
    expected_side.delete();
    expected_data.delete();
    repeat (10) @(posedge rx_clk);
    #0.1;
    slice(5'd4, 2'b11, 2, 32);
    drain();

    // a core reset holds rx_tready low
    core_rst = 1'b1;
    repeat (3) @(posedge rx_clk);
    if (rx_tready) begin
      $display("ERROR: rx_tready high in core reset");
      errors++;
    end
    #0.2 core_rst = 1'b0;
    slice(5'd5, 2'b11, 1, 32, 1'b0);
    slice(5'd5, 2'b11, 1, 32);
    drain();

    $display("%0d entries checked", received);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #200000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
