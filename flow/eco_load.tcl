# ============================================================================
# eco_load.tcl
# One mode and corner of an ECO timing session
# ============================================================================

# A missing input must stop the ECO, since a session that timed nothing
# would report no endpoint as worse and keep every swap.
proc eco_require {path what} {
  if {$path eq "" || ![file readable $path]} {
    puts "eco: missing $what: $path"
    exit 1
  }
}

set eco_mode   $::env(FSYNC_ECO_MODE)
set eco_corner $::env(FSYNC_ECO_CORNER)
set eco_sdc    $::env(FSYNC_ECO_SDC_DIR)/hoopoe_fsync_$eco_mode.sdc
set eco_db     $::env(RESULTS_DIR)/$::env(FSYNC_ECO_DB)
eco_require $eco_sdc "SDC of mode $eco_mode"
eco_require $eco_db  "database"

# ============================================================================
# Liberty of the corner
# ============================================================================

# The session times one corner, as sign-off does, so that no clock latency
# of one corner is mixed into the other.
switch -- $eco_corner {
  slow    { set libraries $::env(SLOW_LIB_FILES); set corner_tag SS }
  fast    { set libraries $::env(FAST_LIB_FILES); set corner_tag FF }
  default { puts "eco: unknown corner $eco_corner"; exit 1 }
}
foreach vt {LVT SLVT} {
  if {[lsearch -glob $libraries *_${vt}_${corner_tag}_*] < 0} {
    puts "eco: missing $vt Liberty at $corner_tag in the $eco_corner libraries"
    exit 1
  }
}

source $::env(PLATFORM_TCL)
foreach library $libraries {
  eco_require $library "Liberty of corner $eco_corner"
  read_liberty $library
}
read_db $eco_db
source $::env(SET_RC_TCL)

# ============================================================================
# Parasitics
# ============================================================================

# ASAP7 has one set of extraction rules (one model, index 0), so both
# corners are timed on the same nominal RC, as in sign-off. The first
# session extracts and writes the SPEF, and every later one reads it.
#
# FSYNC_ECO_ESTIMATE=1 is for testing the ECO on a globally routed database
# (5_1_grt.odb) only. It estimates the wires from the global route in place
# of the extraction.
set eco_spef $::env(RESULTS_DIR)/6_1_eco.spef
if {[info exists ::env(FSYNC_ECO_ESTIMATE)] && $::env(FSYNC_ECO_ESTIMATE) eq "1"} {
  if {![grt::have_routes]} {
    puts "eco: no global route in $eco_db to estimate from"
    exit 1
  }
  set eco_parasitics "estimate_parasitics -global_routing"
  puts "eco: test parasitics from the global route of $eco_db"
} elseif {[info exists ::env(FSYNC_ECO_EXTRACT)] && $::env(FSYNC_ECO_EXTRACT) eq "1"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $eco_spef
  set eco_parasitics "read_spef $eco_spef"
} else {
  eco_require $eco_spef "extracted SPEF"
  set eco_parasitics "read_spef $eco_spef"
}
eval $eco_parasitics

# The port delays count from the mean clock arrival, which the SDC measures
# when it is read, so it is read on the wired design. The loads it sets are
# timed only once the parasitics are read again.
set ::clock_tree_built 1
read_sdc $eco_sdc
# In shift the clock gates are held open by case analysis, as in the other
# flow sessions, or the registers behind them would be unclocked here.
source [file join [file dirname [info script]] clock_gate_case.tcl]
eval $eco_parasitics

proc slack_ps {kind} {
  return [format %.1f [expr {[sta::worst_slack_cmd $kind] * 1e12}]]
}
