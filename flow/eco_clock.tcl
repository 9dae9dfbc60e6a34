# ============================================================================
# eco_clock.tcl
# Tree stage swaps of eco_clock_pick.tcl on the filled database
# ============================================================================

# A BUFx24 is 0.76 um wider than a BUFx12 and has other pin shapes, so
# unlike the threshold swaps this ECO moves cells and wires. The fillers are
# taken out, the swaps made and the placement legalized; every net on a
# swapped or moved cell loses its wires and is routed again by incremental
# global and detailed routing, and the fillers are put back. The session
# stops if detailed routing leaves a violation or an unrouted net.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set swap_list $::env(RESULTS_DIR)/6_1_clock.swaps
if {![file readable $swap_list]} {
  puts "eco_clock: missing $swap_list"
  exit 1
}
set list_file [open $swap_list]
set swaps {}
foreach line [split [read $list_file] "\n"] {
  if {[string trim $line] ne ""} {
    lappend swaps $line
  }
}
close $list_file

read_db $::env(RESULTS_DIR)/6_1_fill.odb
set db    [ord::get_db]
set block [ord::get_db_block]

if {[llength $swaps] == 0} {
  puts "eco_clock: no tree stage to swap"
  write_db $::env(RESULTS_DIR)/6_1_clock.odb
  exit 0
}

source $::env(FASTROUTE_TCL)
remove_fillers
global_route -start_incremental

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getLocation]
}

set swapped {}
foreach entry $swaps {
  lassign $entry name master_name
  set inst   [$block findInst $name]
  set master [$db findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    puts "eco_clock: cannot swap $name to $master_name"
    exit 1
  }
  puts "eco_clock: $name [[$inst getMaster] getName] -> $master_name at\
        [lmap value [$inst getLocation] {ord::dbu_to_microns $value}] um"
  $inst swapMaster $master
  lappend swapped $name
}

detailed_placement

# Every net on a swapped or moved cell loses its wires.
set touched [dict create]
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {$name ni $swapped} {
    if {![dict exists $before $name] || [dict get $before $name] eq [$inst getLocation]} {
      continue
    }
    incr moved
    puts "eco_clock: $name moved to [lmap value [$inst getLocation] {ord::dbu_to_microns $value}] um"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco_clock: [llength $swapped] swaps, $moved cells moved, [dict size $touched] nets routed again"

global_route -end_incremental

set route_args [list -output_drc $::env(REPORTS_DIR)/6_1_clock_drc.rpt \
                  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
foreach {variable option} {VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer
                           VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer} {
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    lappend route_args $option $::env($variable)
  }
}
detailed_route {*}$route_args

if {![design_is_routed]} {
  puts "eco_clock: unrouted nets after detailed routing"
  exit 1
}
if {![file readable $::env(REPORTS_DIR)/6_1_clock_drc.rpt]} {
  puts "eco_clock: detailed routing wrote no violation report"
  exit 1
}
set report [open $::env(REPORTS_DIR)/6_1_clock_drc.rpt]
set drc_count [regexp -all -line {^\s*violation type:} [read $report]]
close $report
if {$drc_count > 0} {
  puts "eco_clock: $drc_count routing violations left"
  exit 1
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
puts "eco_clock: routed with no violation, fillers placed"
write_db $::env(RESULTS_DIR)/6_1_clock.odb
