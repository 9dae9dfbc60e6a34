# ============================================================================
# route.mk
# Routing and final report settings
# ============================================================================

# Timing is repaired once, after the tree, with bounded passes. The stock
# repair at global route has no bound on its passes, so it is left out.
export SKIP_INCREMENTAL_REPAIR = 1

export PRE_FINAL_REPORT_TCL  = $(FLOW_DIR)/final_pre.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/final_post.tcl
