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
