# ============================================================================
# occ_bad_scan_path.tcl
# OCC B scan input taken from rx_clk
# ============================================================================

# expected: occ_sim.occ_b_shift misses

set block [ord::get_db_block]
set scan_input [[$block findInst u_occ_b.u_mux.u_mux] findITerm B1]

# the flow marks the scan_clk route dont_touch
[$scan_input getNet] setDoNotTouch 0
$scan_input disconnect
set port_net [[$block findBTerm rx_clk] getNet]
$port_net setDoNotTouch 0
$scan_input connect $port_net
