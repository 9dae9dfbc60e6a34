# ============================================================================
# hoopoe_fsync.toml
# Sign-off configuration of the hoopoe_fsync block
# ============================================================================

include = "signoff/hoopoe_fsync.limits.toml"
design  = "design.json"
patience = 4

# ---------------------------------------------------------------- files
[files]
synth = "build/flow/results/asap7/hoopoe_fsync/base/1_2_yosys.v"
odb   = "build/flow/results/asap7/hoopoe_fsync/base/6_final.odb"
gds   = "build/flow/results/asap7/hoopoe_fsync/base/6_final.gds"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/hoopoe_fsync_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/hoopoe_fsync_shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/hoopoe_fsync_capture.sdc"]

# ---------------------------------------------------------------- shift budgets
# The tester drives and strobes every port on scan_clk in shift: 4.0 ns of
# the 10 ns period outside the block each way, the register port's share.
[[timing.port]]
name      = "scan_in*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]

[[timing.port]]
name      = "scan_out*"
modes     = ["shift"]
output_ns = [0.0, 4.0]

[[timing.port]]
name      = "*_rst_n"
modes     = ["shift"]
input_ns  = [0.0, 4.0]

[[timing.port]]
name      = "rx_t*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name      = "mem_*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name      = "tx_t*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name      = "st_time*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]

[[timing.port]]
name      = "reg_*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# ---------------------------------------------------------------- crossings
# Every crossing has core_clk on one side, and the SDC bounds each at 941 ps.
[[crossing]]
scheme = "synchroniser"
from   = ["u_xbuf.pub_gray*", "u_xbuf.ack_rx*"]
reason = "crossing-buffer write pointer in Gray code and flush acknowledge, rx to core; the top bit of the Gray code equals the top bit of the binary pointer, and synthesis keeps the one register under either name: pub_bin[7] in release 1.0 (pass 7) and in the mended RTL (passes 13 to 15), pub_gray[7] in the gated RTL of pass 12 and in the RTL of pass 16, where a pattern for pub_bin[7] matches no crossing and fails"

[[crossing]]
scheme = "synchroniser"
from     = ["u_xbuf.free_gray_core*", "u_xbuf.core_run*"]
gated_by = ["u_xbuf.u_run_sync.q"]
reason   = "crossing-buffer free pointer in Gray code and run flag, core to rx; the synchronized run flag clears the pointer stages while the rx side is flushed"

[[crossing]]
scheme = "synchroniser"
from   = ["u_rx_rst_sync.stage2_n*"]
reason = "rx reset seen by the core side of the crossing buffer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_time.request*", "u_time.acknowledge*"]
reason = "station time request and acknowledge toggles, ref to core and back"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.request*", "u_regs.acknowledge*"]
reason = "register request and acknowledge toggles, cfg to core and back"

[[crossing]]
scheme = "qualified"
from   = ["u_xbuf.held_side*"]
reason = "sideband words read only behind the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from   = ["u_time.held_time*"]
reason = "station time held until the core acknowledges the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.held_we*", "u_regs.held_word*", "u_regs.held_wdata*", "u_regs.core_rdata*"]
reason = "register request and read data held across the request and acknowledge handshake"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["core_rst_n", "rx_rst_n", "ref_rst_n", "cfg_rst_n"]
reason = "asynchronous reset ports, released through fsync_rst_sync in each domain they reach"

# In test mode the reset synchronizers are bypassed and the ports drive each
# domain's reset directly as tester inputs on scan_clk (timed in shift, held
# high by case analysis in capture).
[[crossing]]
scheme = "other"
modes  = ["shift", "capture"]
from   = ["core_rst_n", "rx_rst_n", "ref_rst_n", "cfg_rst_n"]
reason = "test-mode reset bypass, the ports are synchronous tester inputs on scan_clk"

# ---------------------------------------------------------------- macros
# Own models: the kit's fakeram model ORs writes, and its fakeregfile models have other ports.
[[macro]]
name  = "fakeram7_2048x39"
model = ["tb/models/fakeram7_2048x39.sv"]

[[macro]]
name  = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeregfile_32x46"
model = ["tb/models/fakeregfile_32x46.sv"]

# ---------------------------------------------------------------- test
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are swapped in and stitched on the placed database"

# ---------------------------------------------------------------- structure
[[allow]]
what   = "latch"
names  = ["scan_lockup_15"]
reason = "lockup latch where the shared ref and cfg scan chain passes from one clock domain to the other"

# The memory port moves whole 32-byte beats in bursts of at most 16 beats,
# and every egress beat carries the first byte of its word.
[[allow]]
what   = "constant_output"
names  = ["mem_araddr[0]", "mem_araddr[1]", "mem_araddr[2]", "mem_araddr[3]", "mem_araddr[4]",
          "mem_awaddr[0]", "mem_awaddr[1]", "mem_awaddr[2]", "mem_awaddr[3]", "mem_awaddr[4]",
          "mem_arlen[4]", "mem_arlen[5]", "mem_arlen[6]", "mem_arlen[7]",
          "mem_awlen[4]", "mem_awlen[5]", "mem_awlen[6]", "mem_awlen[7]", "tx_tkeep[0]"]
reason = "beat-aligned addresses, bursts of at most 16 beats and a first byte that is always valid"

[[allow]]
what   = "unread_input"
names  = ["reg_addr[0]", "reg_addr[1]"]
reason = "registers are 32-bit words at byte addresses, so the two low address bits are not decoded"

# ---------------------------------------------------------------- goals
# Release 1.1: standard-cell power at the sign-off power corner, 30% below
# the 58.6 mW of release 1.0, from clock gating and a clock network sized
# for power.
[[goal]]
figure = "stdcell_power_mw"
value  = "clock_power_mw + sequential_power_mw + combinational_power_mw"
max    = 41
