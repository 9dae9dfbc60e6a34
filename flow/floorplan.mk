# ============================================================================
# floorplan.mk
# Floorplan, macro, pin and power grid settings
# ============================================================================

# outline: (cells + macros) / (core - keep-out) at synthesis
export FSYNC_UTILIZATION = 54
export FSYNC_ASPECT      = 1.25

# Die width and height in um, frozen with the RTL of commit e2da844: 12,717 um2
# of cells and 20,462 um2 of macros at 54% of the core less the keep-out.
export FSYNC_DIE_SIZE    = 285.228 228.150

# core PLL keep-out on the west edge, depth and height in um
export FSYNC_KEEPOUT     = 40 60

export FSYNC_SCAN_CHAINS = 16

export FSYNC_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export FSYNC_PINS_TCL      = $(FLOW_DIR)/pins.tcl
export FSYNC_MACROS_TCL    = $(FLOW_DIR)/macros.tcl
export FSYNC_SCAN_SWAP_TCL = $(FLOW_DIR)/scan_swap.tcl
export PDN_TCL             = $(FLOW_DIR)/pdn.tcl

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Flops left off the chains, by instance name: OCC control and the reset
# synchronizers, whose peer copies are named u_core_rst_DOMAIN and
# u_DOMAIN_rst_core.
export FSYNC_SCAN_EXEMPT = *u_occ* *rst_sync* u_core_rst_* u_*_rst_core.*
