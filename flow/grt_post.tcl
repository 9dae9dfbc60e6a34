# ============================================================================
# grt_post.tcl
# Slew repair on global-route parasitics
# ============================================================================

# The placement estimate of a long, high-fanout data net falls short of its
# routed slew. On pass 6 the repair nets behind the reader selects read
# 359 ps at global route and up to 428 ps after routing, though the repair
# before global route had met 256 ps on the placement estimate. The nets are
# repaired again here with the global-route parasitics and the same 20%
# margin, and only the nets that changed are routed again.
estimate_parasitics -global_routing
repair_design -slew_margin 20 -cap_margin 20

global_route -start_incremental
detailed_placement
global_connect
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_slew_repair.rpt

estimate_parasitics -global_routing
puts "grt_post: after slew repair"
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

# ============================================================================
# Hold on global-route parasitics
# ============================================================================

# The tree stage repairs hold per mode with placement parasitics, to 22 ps,
# and the slew repairs after it (grt_pre.tcl with the test inputs' case
# lifted, and the one above) do not look at hold. On pass 7 they resized the
# inverter in front of write data input 158 of one reader SRAM
# (u_reader.g_bank[1].u_buffer.u_macro) from INVx1 to INVx2 and lightened
# the load of its register, which took about 45 ps off the data path: that
# input held +60.7 ps at FF after the tree and -8.2 ps at global route, and
# 12 more inputs of that SRAM fell below zero (down to -4.3 ps), in each of
# the three modes, while the worst endpoints of the other clocks held 14 ps
# or more. The SRAM's
# clock pin comes about 45 ps after the clock of its data registers, so its
# inputs need that much data delay. Hold is repaired here once more, after
# the last slew repair and on the global-route parasitics, to a margin of
# 10 ps, which covers the 1.2 to 6.2 ps by which routed hold has differed
# from global route on the earlier passes. The functional SDC is loaded; the
# SRAM input paths are the same in every mode. repair_timing keeps setup
# from getting worse.
set grt_hold_margin 10
repair_timing -hold -hold_margin $grt_hold_margin

global_route -start_incremental
detailed_placement
global_connect
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_hold_repair.rpt

estimate_parasitics -global_routing
puts "grt_post: after hold repair to $grt_hold_margin ps"
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators
