// ============================================================================
// fsync_rst_sync.sv
// Reset synchronizer with test-mode bypass
// ============================================================================

module fsync_rst_sync #(
  parameter bit PEER_COPY = 1'b0
) (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst
);

  logic stage1_n;
  logic stage2_n;
  logic stage3_n;
  logic stage4_n;

  // asserted asynchronously, released on the second clock edge
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage1_n <= 1'b0;
      stage2_n <= 1'b0;
    end else begin
      stage1_n <= 1'b1;
      stage2_n <= stage1_n;
    end
  end

  // A copy of another domain's reset falls in stage 2 at any time against
  // this clock, and flops that decide on it could then split. A peer copy
  // is therefore taken from two more flops, which assert it on an edge.
  always_ff @(posedge clk) begin
    stage3_n <= stage2_n;
    stage4_n <= stage3_n;
  end

  // scan modes drive the reset straight from the port
  assign rst = test_mode ? !rst_n_in : (PEER_COPY ? !stage4_n : !stage2_n);

endmodule
