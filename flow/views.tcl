# ============================================================================
# views.tcl
# Hand-off timing, parasitic and abstract views
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl

# One corner a session: with several loaded, the fast model took the slow
# clock-to-output delays.
set corner $::env(FSYNC_VIEW_CORNER)
set views  $::env(FSYNC_VIEWS_DIR)
set design $::env(DESIGN_NAME)

foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(FSYNC_VIEW_DB)

# ============================================================================
# Netlists
# ============================================================================

# The plain netlist leaves out taps, fillers and decaps. The physical one
# keeps them with their supply pins, for a chip-level LVS.
if {$corner eq "slow"} {
  write_verilog -remove_cells [find_physical_only_masters] $views/$design.v
  write_verilog -include_pwr_gnd $views/${design}_physical.v
}

# ============================================================================
# Parasitics
# ============================================================================

# ASAP7 has one set of extraction rules, so both corners get the same RC.
# FSYNC_VIEW_PARASITICS=global_routing estimates them on a database that is
# not routed, for trials of the views only.
set ::clock_tree_built 1
read_sdc $::env(FSYNC_VIEW_SDC)
set_propagated_clock [all_clocks]

if {$::env(FSYNC_VIEW_PARASITICS) eq "extract"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $views/${design}_$corner.spef
  read_spef $views/${design}_$corner.spef
} else {
  source $::env(SET_RC_TCL)
  estimate_parasitics -$::env(FSYNC_VIEW_PARASITICS) -spef_file $views/${design}_$corner.spef
  puts "views: parasitics estimated from $::env(FSYNC_VIEW_PARASITICS)"

  # model from the SPEF as handed over
  read_spef $views/${design}_$corner.spef
}

# ============================================================================
# Timing model
# ============================================================================

# The SDC copy has no set_driving_cell, which the model would otherwise add
# to every arc from the clock port, and no set_load. write_timing_model sets
# port loads aside, but a net with parasitics keeps the delay of the load it
# was first timed with, so the 5 fF came into every clock-to-output arc and
# then again from the arc's load table (12 to 19 ps late at SS).
#
# write_timing_model also sets the derates aside, so the model is free of
# OCV, and it writes one clock-to-output arc an output, from the latest path.
# views_model.tcl then gives the inputs' constraints the block's derates and
# each output an arc from its earliest path. It unsets the derates.
report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
source [file join [file dirname [info script]] views_model.tcl]
fsync_model_fold $views/${design}_$corner.lib

# ============================================================================
# Abstract
# ============================================================================

# Every layer that the block uses is blocked over the whole outline, which
# covers the PLL keep-out on M1 to M7 as well.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
