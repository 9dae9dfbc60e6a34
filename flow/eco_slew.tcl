# ============================================================================
# eco_slew.tcl
# Load split of nets over the slew limit
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db $::env(RESULTS_DIR)/6_1_eco.odb
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set spef $::env(RESULTS_DIR)/6_1_eco.spef
if {![file readable $spef]} {
  puts "eco_slew: missing $spef"
  exit 1
}
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

# ============================================================================
# Nets over the limit
# ============================================================================

proc slew_nets {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set nets {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $line -> pin]} {
      set net [get_nets -quiet -of_objects [get_pins $pin]]
      if {$net ne "" && [get_full_name $net] ni $nets} {
        lappend nets [get_full_name $net]
      }
    }
  }
  return $nets
}

set nets [slew_nets]
puts "eco_slew: [llength $nets] nets over the slew limit: $nets"
if {[llength $nets] == 0} {
  write_db $::env(RESULTS_DIR)/6_1_slew.odb
  exit 0
}

# ============================================================================
# Split
# ============================================================================

# The loads of each net are cut in halves along their longer spread until
# a group holds at most 24 pins, and each group gets a buffer halfway
# between the driver and the group's middle. The driver then sees a few
# buffer inputs instead of the whole wire tree, and a long wire is cut in
# two. A stronger driver alone left 110 pins over the limit in the
# threshold swap ECO, because the wire itself is slow.
set group_size 24

proc split_loads {loads size} {
  if {[llength $loads] <= $size} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set x_spread [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set y_spread [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$x_spread >= $y_spread ? 1 : 2}]
  set sorted [lsort -integer -index $axis $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_loads [lrange $sorted 0 [expr {$half - 1}]] $size] \
                 [split_loads [lrange $sorted $half end] $size]]
}

source $::env(FASTROUTE_TCL)
remove_fillers
global_route -start_incremental

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getLocation]
}

set buffer_cell BUFx6f_ASAP7_75t_L
set added 0
foreach name $nets {
  set net   [get_nets $name]
  set odb_net [sta::sta_to_db_net $net]
  if {[$odb_net isDoNotTouch] || [$odb_net getSigType] eq "CLOCK"} {
    puts "eco_slew: $name left alone, a clock or dont_touch net"
    continue
  }
  set loads {}
  foreach pin [get_pins -of_objects $net -filter "direction==input"] {
    set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
    lappend loads [list $pin [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set driver_box [[[$odb_net getFirstOutput] getInst] getBBox]
  set driver_x [expr {([$driver_box xMin] + [$driver_box xMax]) / 2}]
  set driver_y [expr {([$driver_box yMin] + [$driver_box yMax]) / 2}]
  set groups [split_loads $loads $group_size]
  foreach group $groups {
    set x 0
    set y 0
    foreach load $group {
      set x [expr {$x + [lindex $load 1]}]
      set y [expr {$y + [lindex $load 2]}]
    }
    set x [ord::dbu_to_microns [expr {($x / [llength $group] + $driver_x) / 2}]]
    set y [ord::dbu_to_microns [expr {($y / [llength $group] + $driver_y) / 2}]]
    incr added
    insert_buffer -buffer_cell $buffer_cell -load_pins [lmap load $group {lindex $load 0}] \
      -location [list $x $y] -buffer_name slew_buf_$added -net_name slew_net_$added
  }
  puts "eco_slew: $name, [llength $loads] loads in [llength $groups] groups"
}
puts "eco_slew: $added buffers inserted"

# ============================================================================
# Legalize and route
# ============================================================================

detailed_placement

# Every net on a new or moved cell loses its wires and is routed again.
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [$inst getLocation]} {
    continue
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
puts "eco_slew: [dict size $touched] nets routed again"

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_1_slew_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1

filler_placement $::env(FILL_CELLS)
global_connect

write_db $::env(RESULTS_DIR)/6_1_slew.odb
