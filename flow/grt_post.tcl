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
