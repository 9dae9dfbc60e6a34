# ============================================================================
# hold_mode.tcl
# Hold repair of the clock tree database in one mode
# ============================================================================

# The port delays of each mode SDC hang on a reference pin, which OpenSTA
# can neither replace nor unset, so every mode is repaired in a session of
# its own, reading the database that the previous session wrote.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set database $::env(RESULTS_DIR)/$::env(FSYNC_HOLD_DB)
read_db $database

set ::clock_tree_built 1
read_sdc $::env(FSYNC_HOLD_SDC)

source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $::env(MIN_CLK_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)

set mode [file rootname [file tail $::env(FSYNC_HOLD_SDC)]]
set margin $::env(HOLD_SLACK_MARGIN)
estimate_parasitics -placement
puts "hold_mode: $mode before repair"
report_worst_slack -min
report_worst_slack -max
report_tns -min

# cells before repair
set block [ord::get_db_block]
set instances_before [dict create]
foreach inst [$block getInsts] {
  dict set instances_before [$inst getName] 1
}

# ============================================================================
# Repair
# ============================================================================

# repair_timing -hold can stop improving an endpoint while it goes on adding
# a buffer an iteration elsewhere, and its iteration bound does not end it.
# The share of new buffers bounds it instead. That bound ends the repair
# with RSZ-0060, an error, and the buffers placed until then stay.
proc repair_hold {margin} {
  if {[catch {repair_timing -hold -hold_margin $margin \
                -max_buffer_percent $::env(FSYNC_HOLD_BUFFER_PERCENT) \
                -max_iterations $::env(FSYNC_HOLD_ITERATIONS) -verbose} message]} {
    if {![string match *RSZ-0060* $message]} {
      error $message
    }
    puts "hold_mode: repair to $margin ps ended at the buffer share"
  }
}

# Scan inputs are repaired to a margin of their own, after every other
# endpoint. A scan hop wires one flop's QN to the SI pin of the next flop on
# the same leaf, and holds only 15 to 25 ps at FF with no skew, so the
# 22 ps margin put a buffer on nearly every hop and the buffer share ended
# the repair before the functional endpoints. 10 ps covers twice the
# 5.4 ps by which the routed design of pass 2 missed hold at FF. A hop
# between two leaves, or from a lockup latch, sees the skew between the
# leaves after routing, so it is repaired to the full margin first.
proc fsync_hop_source {iterm} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "" || [$driver findITerm CLK] ne "NULL"} {
      return $driver
    }
    set iterm [$driver findITerm A]
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

set scan_margin 10
set scan_inputs [get_pins -hierarchical */SI]
set leaf_hops   {}
foreach pin $scan_inputs {
  set iterm  [sta::sta_to_db_pin $pin]
  set inst   [$iterm getInst]
  set source [fsync_hop_source $iterm]
  if {$source eq "" || [string match DLL* [[$source getMaster] getName]]} {
    continue
  }
  if {[[$source findITerm CLK] getNet] eq [[$inst findITerm CLK] getNet]} {
    lappend leaf_hops $pin
  }
}
puts "hold_mode: [llength $leaf_hops] of [llength $scan_inputs] scan hops within one leaf"

set_false_path -hold -to $scan_inputs
repair_hold $margin
unset_path_exceptions -hold -to $scan_inputs
if {[llength $leaf_hops]} {
  set_false_path -hold -to $leaf_hops
}
repair_hold $margin
if {[llength $leaf_hops]} {
  unset_path_exceptions -hold -to $leaf_hops
}
repair_hold $scan_margin

# ============================================================================
# Endpoints left by the repair
# ============================================================================

# Each register input that still fails hold gets a chain of delay buffers
# in front of its pin, one for every 9 ps it misses (a BUFx2 at the fast
# corner), where its setup slack can take them. Inputs inside
# the margin are left to the repair, since the buffer share can end it with
# thousands of them. The names are given because insert_buffer crashes
# while it makes one up.
set buffer_cell BUFx2_ASAP7_75t_L
set added 0
for {set round 1} {$round <= $::env(FSYNC_HOLD_MEND_ROUNDS)} {incr round} {
  set pins {}
  foreach pin [all_registers -data_pins] {
    set hold [get_property $pin slack_min]
    if {$hold >= 0} {
      continue
    }
    set count [expr {min(8, int(ceil(-$hold / 9.0)))}]
    if {[get_property $pin slack_max] > 25 * $count} {
      lappend pins [list $pin $count]
    }
  }
  puts "hold_mode: round $round, [llength $pins] register inputs failing hold"
  if {![llength $pins]} {
    break
  }
  foreach entry $pins {
    lassign $entry pin count
    for {set stage 0} {$stage < $count} {incr stage} {
      incr added
      insert_buffer -buffer_cell $buffer_cell -load_pins $pin \
        -buffer_name hold_${mode}_$added -net_name hold_${mode}_net_$added
    }
  }
  estimate_parasitics -placement
}
puts "hold_mode: $added delay buffers in front of register inputs"

# ============================================================================
# Legalize and report
# ============================================================================

detailed_placement
global_connect
estimate_parasitics -placement
puts "hold_mode: $mode after repair"
report_worst_slack -min
report_worst_slack -max
report_tns -min
report_tns -max

# ============================================================================
# Cells added by this session
# ============================================================================

# scripts/hold_classes.tcl reads this list to tell the buffers of each
# session from those of the tree stage.
set added_names {}
foreach inst [$block getInsts] {
  if {![dict exists $instances_before [$inst getName]]} {
    lappend added_names [$inst getName]
  }
}
set channel [open $::env(REPORTS_DIR)/4_2_hold_${mode}_added.txt w]
puts $channel [join $added_names "\n"]
close $channel
puts "hold_mode: [llength $added_names] cells added in $mode"

write_db $database
