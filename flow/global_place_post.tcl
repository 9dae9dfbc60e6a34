# ============================================================================
# global_place_post.tcl
# Scan stitch on the globally placed design
# ============================================================================

# Chains are ordered by the global placement, ahead of legalization.
source $::env(FSYNC_SCAN_STITCH_TCL)
global_connect
