# ============================================================================
# rst_bypass.ys
# Test-mode bypass of the reset synchronizer
# ============================================================================

# The shift SDC drops removal checks from the reset ports to the synchronizer
# flops, because test mode passes the port straight to the reset output.
# Both proofs start from any flop state (-seq 1 without initial values).
read_slang rtl/fsync_rst_sync.sv
prep -top fsync_rst_sync
async2sync

sat -verify -seq 1 -set test_mode 1 -set rst_n_in 0 -prove rst 1
sat -verify -seq 1 -set test_mode 1 -set rst_n_in 1 -prove rst 0

# peer copy with its two extra flops
design -reset
read_slang -G PEER_COPY=1 rtl/fsync_rst_sync.sv
prep -top fsync_rst_sync
async2sync

sat -verify -seq 1 -set test_mode 1 -set rst_n_in 0 -prove rst 1
sat -verify -seq 1 -set test_mode 1 -set rst_n_in 1 -prove rst 0
