# ============================================================================
# cts.mk
# Clock tree and timing repair settings
# ============================================================================

# Port budgets follow the built tree, so the SDC is read again after the tree
# and timing is repaired in the post-tree hook, not by the stock step.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/cts_post.tcl
export FSYNC_FLOW_SDC         = $(SDC_FILE)

# margins in ps, the unit of the cell Liberty
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN  = 10
