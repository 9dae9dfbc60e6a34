# ============================================================================
# cts_post.tcl
# Constraints after the tree and two-pass timing repair
# ============================================================================

# Port delays count from the mean clock arrival at the port registers, which
# exists only once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(FSYNC_FLOW_SDC)
estimate_parasitics -placement

# LVT first
repair_timing_helper -setup -hold

# SLVT only where LVT could not close, by swapping the cells that still fail
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
foreach pattern {*x1p*_ASAP7_75t_SL *xp*_ASAP7_75t_SL SDF*_ASAP7_75t_SL ICG*_ASAP7_75t_SL \
                 DFFHQx4_ASAP7_75t_SL DFFLQx4_ASAP7_75t_SL} {
  set_dont_use [get_lib_cells -quiet $pattern]
}
repair_timing_helper -setup -sequence vt_swap
repair_timing_helper -hold

detailed_placement
global_connect
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
