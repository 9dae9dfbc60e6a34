# ============================================================================
# floorplan_bad_route_layer.tcl
# Signal routing allowed up to M9
# ============================================================================

# expected: MAX_ROUTING_LAYER is M9

set ::env(MAX_ROUTING_LAYER) M9
