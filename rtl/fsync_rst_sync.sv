// ============================================================================
// fsync_rst_sync.sv
// Reset synchronizer with test-mode bypass
// ============================================================================

module fsync_rst_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst
);

  logic stage1_n;
  logic stage2_n;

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

  // scan modes drive the reset straight from the port
  assign rst = test_mode ? !rst_n_in : !stage2_n;

endmodule
