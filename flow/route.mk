# ============================================================================
# route.mk
# Routing and final report settings
# ============================================================================

# Timing is repaired once, after the tree, with bounded passes. The stock
# repair at global route has no bound on its passes, so it is left out.
export SKIP_INCREMENTAL_REPAIR = 1

export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_post.tcl

# Detailed routing iterations are bounded, so that a route that does not
# converge ends with its database. The first pass needed seven.
export DETAILED_ROUTE_END_ITERATION = 20

export PRE_FINAL_REPORT_TCL  = $(FLOW_DIR)/final_pre.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/final_post.tcl
