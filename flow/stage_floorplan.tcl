# ============================================================================
# stage_floorplan.tcl
# Floorplan stage from synthesized netlist to power grid
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 1_synth.odb 1_synth.sdc

set results $::env(RESULTS_DIR)

# ============================================================================
# Outline and keep-out
# ============================================================================

source $::env(FSYNC_FLOORPLAN_TCL)
# write_sdc loses the cells of a pattern that matched nothing when the netlist
# was read as Verilog, so every stage reads the mode file as written.
write_db $results/2_1_floorplan.odb
file copy -force $::env(SDC_FILE) $results/2_1_floorplan.sdc

# ============================================================================
# Macros, pins and taps
# ============================================================================

# The north pins start east of the index band, so macros come first.
source $::env(FSYNC_MACROS_TCL)
source $::env(FSYNC_PINS_TCL)

# Tie cells are split so that each drives nearby loads only.
foreach tie [list $::env(TIELO_CELL_AND_PORT) $::env(TIEHI_CELL_AND_PORT)] {
  lassign $tie cell port
  set library [get_name [get_property [lindex [get_lib_cell $cell] 0] library]]
  repair_tie_fanout -separation $::env(TIE_SEPARATION) $library/$cell/$port
}

write_db $results/2_2_floorplan_macro.odb

source $::env(TAPCELL_TCL)
write_db $results/2_3_floorplan_tapcell.odb

# ============================================================================
# Power grid and scan flops
# ============================================================================

source $::env(PDN_TCL)
pdngen

# Scan flops replace the functional flops before placement, so that the
# placer sees their real size.
source $::env(FSYNC_SCAN_SWAP_TCL)
global_connect

check_setup
report_design_area

write_db $results/2_4_floorplan_pdn.odb
write_db $results/2_floorplan.odb
file copy -force $::env(SDC_FILE) $results/2_floorplan.sdc
