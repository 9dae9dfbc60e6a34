# ============================================================================
# place.mk
# Placement settings of hoopoe_fsync
# ============================================================================

export PLACE_DENSITY          = 0.65
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1

export FSYNC_SCAN_STITCH_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place_post.tcl
export POST_RESIZE_TCL       = $(FLOW_DIR)/resize_post.tcl
