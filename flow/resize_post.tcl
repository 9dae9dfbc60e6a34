# ============================================================================
# resize_post.tcl
# Supply connections of repair buffers
# ============================================================================

# repair_design adds buffers without supply connections.
global_connect
