# expected: proof did fail
# A bound of 20 is wrong, because a write of 21 is kept, so the proof of the
# ring size range must fail.
read_slang rtl/fsync_pkg.sv rtl/fsync_sync.sv rtl/fsync_regs.sv --top fsync_regs
read_verilog -formal <<EOT
module ring_size_check (
  input wire clk,
  input wire rst
);
  wire [4:0]  ring_log2;
  wire [21:0] limit = (22'd1 << ring_log2) - 22'd4096;
  reg         seen = 1'b0;

  fsync_regs u_regs (
    .clk          (clk),
    .rst          (rst),
    .cr_ring_log2 (ring_log2)
  );

  always @(posedge clk) if (rst) seen <= 1'b1;
  always @* if (seen) assert (ring_log2 >= 5'd14 && ring_log2 <= 5'd20 && limit[11:0] == 12'd0);
endmodule
EOT

hierarchy -top ring_size_check
proc
flatten
memory_map
setundef -undriven -anyseq
async2sync
dffunmap
opt_clean

sat -verify -tempinduct -prove-asserts -set-init-zero -maxsteps 4
