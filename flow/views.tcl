# ============================================================================
# views.tcl
# Hand-off timing, parasitic and abstract views
# ============================================================================

# One corner a session: with several loaded, the fast model took the slow
# clock-to-output delays.
set corner $::env(FSYNC_VIEW_CORNER)
set views  $::env(FSYNC_VIEWS_DIR)
set design $::env(DESIGN_NAME)

read_db $::env(RESULTS_DIR)/6_final.odb
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}

# ============================================================================
# Parasitics
# ============================================================================

# ASAP7 has one set of extraction rules, so both corners get the same RC.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $views/${design}_$corner.spef
read_spef $views/${design}_$corner.spef

# ============================================================================
# Timing model
# ============================================================================

# The SDC copy has no set_driving_cell, which the model would otherwise add
# to every arc from the clock port.
set ::clock_tree_built 1
read_sdc $::env(FSYNC_VIEW_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib

# ============================================================================
# Abstract
# ============================================================================

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
