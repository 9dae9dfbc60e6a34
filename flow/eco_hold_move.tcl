# ============================================================================
# eco_hold_move.tcl
# Hold cells with far loads moved beside them
# ============================================================================

# A hold cell is a weak delay cell. Where the hold repair put one at the
# driver of a long net, it drives the whole wire, and its delay at SS grows
# far beyond what hold needs at FF. On pass 15 the shift session placed an
# HB4xp67 after the mem_awready port, 56 um from its load, which took 160 ps
# into 10 fF at SS and cost the functional mode 48 ps of setup, for 28 ps of
# hold at FF in shift. Each hold cell whose farthest load lies more than
# FSYNC_HOLD_MOVE_UM away is moved beside that load, so that the stronger
# driver ahead of it takes the wire. The hold sessions of the final stage
# then mend with threshold swaps what the move takes from hold at FF.
#
# The move is made on the filled database as the clock ECO makes its
# swaps: fillers out, placement legalized, every net on a moved cell or on
# a cell that abuts one routed again by incremental global and detailed
# routing, fillers back. A pin named in DRT-1231 by a former attempt (a line
# of 6_1_hold_move.access, written by make eco-hold-move) has its net routed
# again too. The session writes nothing unless the route is clean.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db $::env(RESULTS_DIR)/6_1_fill.odb
set block     [ord::get_db_block]
set limit_dbu [expr {round($::env(FSYNC_HOLD_MOVE_UM) * [$block getDbUnitsPerMicron])}]

# ============================================================================
# Hold cells with far loads
# ============================================================================

set moves {}
foreach inst [$block getInsts] {
  if {![string match HB*xp67_ASAP7_75t_* [[$inst getMaster] getName]]} {
    continue
  }
  set output [$inst findITerm Y]
  set net    [$output getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    continue
  }
  lassign [$output getAvgXY] found x0 y0
  set farthest 0
  set target   ""
  foreach iterm [$net getITerms] {
    if {$iterm eq $output || ![$iterm isInputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set distance [expr {abs($x - $x0) + abs($y - $y0)}]
    if {$distance > $farthest} {
      set farthest $distance
      set target   [$iterm getInst]
    }
  }
  if {$farthest > $limit_dbu} {
    lappend moves [list $inst $target $farthest]
  }
}

if {![llength $moves]} {
  puts "eco_hold_move: no hold cell with a load beyond $::env(FSYNC_HOLD_MOVE_UM) um"
  exit 0
}

# ============================================================================
# Move and legalize
# ============================================================================

source $::env(FASTROUTE_TCL)
remove_fillers
global_route -start_incremental

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getLocation]
}

set moved_names {}
foreach entry $moves {
  lassign $entry inst target distance
  lassign [$target getLocation] x y
  puts [format "eco_hold_move: %s (%s) moved beside %s, %.1f um away" [$inst getName] \
          [[$inst getMaster] getName] [$target getName] [ord::dbu_to_microns $distance]]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend moved_names [$inst getName]
}
detailed_placement

proc touch_nets {inst touched_var} {
  upvar $touched_var touched
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}

set touched [dict create]
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {$name ni $moved_names} {
    if {![dict exists $before $name] || [dict get $before $name] eq [$inst getLocation]} {
      continue
    }
    puts "eco_hold_move: $name moved by legalization"
  }
  lappend changed $inst
  touch_nets $inst touched
}

# cells abutting a changed cell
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
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {[$obox xMax] > $x0 && [$obox xMin] < $x1 && [$obox yMax] > $y0 && [$obox yMin] < $y1} {
      incr neighbours
      touch_nets $other touched
      break
    }
  }
}

# pins named in DRT-1231 by a former attempt
set access_list $::env(RESULTS_DIR)/6_1_hold_move.access
if {[file readable $access_list]} {
  set access_file [open $access_list]
  foreach pin_name [split [read $access_file] "\n"] {
    set pin_name [string trim $pin_name]
    if {$pin_name eq ""} {
      continue
    }
    set slash     [string last / $pin_name]
    set inst_name [string range $pin_name 0 [expr {$slash - 1}]]
    set inst      [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $inst_name]]
    }
    if {$slash < 1 || $inst eq "NULL" || [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]] eq "NULL"} {
      puts "eco_hold_move: cannot find the pin $pin_name of $access_list"
      exit 1
    }
    set net [[$inst findITerm [string range $pin_name [expr {$slash + 1}] end]] getNet]
    if {$net eq "NULL"} {
      puts "eco_hold_move: the pin $pin_name of $access_list has no net"
      exit 1
    }
    puts "eco_hold_move: net [$net getName] of $pin_name routed again (DRT-1231 before)"
    dict set touched [$net getName] $net
  }
  close $access_file
}

# ============================================================================
# Route again
# ============================================================================

foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco_hold_move: [llength $moved_names] hold cells moved, [expr {[llength $changed] - [llength $moved_names]}]\
      cells moved by legalization, $neighbours abutting cells, [dict size $touched] nets routed again"

global_route -end_incremental
set drc_report $::env(REPORTS_DIR)/6_1_hold_move_drc.rpt
set route_args [list -output_drc $drc_report -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
foreach {variable option} {VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer
                           VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer} {
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    lappend route_args $option $::env($variable)
  }
}
detailed_route {*}$route_args

if {![design_is_routed]} {
  puts "eco_hold_move: unrouted nets after detailed routing"
  exit 1
}
if {![file readable $drc_report]} {
  puts "eco_hold_move: detailed routing wrote no violation report"
  exit 1
}
set report_file [open $drc_report]
set drc_count [regexp -all -line {^\s*violation type:} [read $report_file]]
close $report_file
if {$drc_count > 0} {
  puts "eco_hold_move: $drc_count routing violations left"
  exit 1
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
puts "eco_hold_move: routed with no violation, fillers placed"
write_db $::env(RESULTS_DIR)/6_1_fill.odb
