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
#
# On pass 9 the detailed route of this ECO stopped with DRT-1231 (a pin
# without an access point) on u_reader.r_index[6]'s scan input, a pin of a
# cell that the ECO had not moved, whose old wire was kept. Nets of the
# cells that abut a swapped or moved cell therefore lose their wires too,
# and each pin that a former attempt named in DRT-1231 (one a line in
# 6_1_clock.access, written by make eco-clock) has its net's wires removed
# as well before the route.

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

proc eco_clock_touch {inst touched_var} {
  upvar $touched_var touched
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}

# Every net on a swapped or moved cell loses its wires.
set touched [dict create]
set changed {}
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
  lappend changed $inst
  eco_clock_touch $inst touched
}

# So do the nets of every cell that abuts a changed cell (its outline grown
# by one placement site and one row).
set site_w [[[lindex [$block getRows] 0] getSite] getWidth]
set row_h  [[[lindex [$block getRows] 0] getSite] getHeight]
set boxes {}
foreach inst $changed {
  set box [$inst getBBox]
  lappend boxes [list [expr {[$box xMin] - $site_w}] [expr {[$box yMin] - $row_h}] \
                      [expr {[$box xMax] + $site_w}] [expr {[$box yMax] + $row_h}]]
}
set neighbours 0
foreach other [$block getInsts] {
  if {[lsearch -exact $changed $other] >= 0 || [[$other getMaster] isBlock]} {
    continue
  }
  set obox [$other getBBox]
  set ox0 [$obox xMin]
  set oy0 [$obox yMin]
  set ox1 [$obox xMax]
  set oy1 [$obox yMax]
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$ox1 > $x0 && $ox0 < $x1 && $oy1 > $y0 && $oy0 < $y1} {
      incr neighbours
      eco_clock_touch $other touched
      break
    }
  }
}

# Pins that a former attempt's detailed route named in DRT-1231
set access_list $::env(RESULTS_DIR)/6_1_clock.access
set access_pins 0
if {[file readable $access_list]} {
  set access_file [open $access_list]
  foreach pin_name [split [read $access_file] "\n"] {
    set pin_name [string trim $pin_name]
    if {$pin_name eq ""} {
      continue
    }
    set slash [string last / $pin_name]
    set inst_name [string range $pin_name 0 [expr {$slash - 1}]]
    set term_name [string range $pin_name [expr {$slash + 1}] end]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $inst_name]]
    }
    if {$slash < 1 || $inst eq "NULL" || [$inst findITerm $term_name] eq "NULL"} {
      puts "eco_clock: cannot find the pin $pin_name of $access_list"
      exit 1
    }
    set net [[$inst findITerm $term_name] getNet]
    if {$net eq "NULL"} {
      puts "eco_clock: the pin $pin_name of $access_list has no net"
      exit 1
    }
    puts "eco_clock: net [$net getName] of $pin_name routed again (DRT-1231 before)"
    dict set touched [$net getName] $net
    incr access_pins
  }
  close $access_file
}
puts "eco_clock: $neighbours abutting cells, $access_pins pins named in DRT-1231 before"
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
