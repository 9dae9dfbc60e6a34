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

# The slew repair of the test inputs (grt_pre.tcl) builds the scan_en tree
# here, up to 74 loads a buffer, so the wide nets are split again.
global_route -start_incremental
source [file join [file dirname [info script]] fanout_split.tcl]
detailed_placement
global_connect
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_slew_repair.rpt

estimate_parasitics -global_routing
puts "grt_post: after slew repair"
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

# ============================================================================
# Setup on global-route parasitics
# ============================================================================

# The tree stage repairs setup on the placement estimate, whose clock
# arrivals differ by branch from the routed tree's. On the trial tree of
# this RTL the writer's paths from u_writer.bypass, clocked 89 ps after
# their capture registers at the global-route estimate, read -48.7 ps here
# after +30.3 ps at the tree stage, where pass 15 read -14.4 ps. Setup is
# repaired again with the global-route parasitics, to a margin of 10 ps
# (pass 15 gained 5.7 ps from here to the routed design), LVT first and
# SLVT swaps after, with the tree stage's bounds. Hold is repaired in every
# mode after this (hold_mode.tcl).
set tns_percent $::env(TNS_END_PERCENT)
global_route -start_incremental
repair_timing -setup -setup_margin 10 -repair_tns $tns_percent \
  -skip_buffer_removal -max_iterations $::env(FSYNC_SETUP_ITERATIONS) -verbose
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
foreach pattern {*x1p*_ASAP7_75t_SL *xp*_ASAP7_75t_SL SDF*_ASAP7_75t_SL ICG*_ASAP7_75t_SL \
                 DFFHQx4_ASAP7_75t_SL DFFLQx4_ASAP7_75t_SL} {
  set_dont_use [get_lib_cells -quiet $pattern]
}
repair_timing -setup -setup_margin 10 -repair_tns $tns_percent \
  -sequence vt_swap -max_iterations $::env(FSYNC_SWAP_ITERATIONS) -verbose
set_dont_use $::env(DONT_USE_CELLS)
detailed_placement
global_connect
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_setup_repair.rpt

estimate_parasitics -global_routing
puts "grt_post: after setup repair"
report_worst_slack -max
report_worst_slack -min
report_tns
