# ============================================================================
# hold_mode.tcl
# Hold repair of one mode at the tree or global route
# ============================================================================

# The port delays of each mode SDC hang on a reference pin, which OpenSTA
# can neither replace nor unset, so every mode is repaired in a session of
# its own, reading the database that the previous session wrote.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set stage $::env(FSYNC_HOLD_STAGE)
if {$stage ni {tree grt}} {
  error "hold_mode: unknown stage $stage"
}
set database $::env(RESULTS_DIR)/$::env(FSYNC_HOLD_DB)
read_db $database

set ::clock_tree_built 1
read_sdc $::env(FSYNC_HOLD_SDC)

source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $::env(MIN_CLK_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)
set hold_cells [get_lib_cells HB*xp67_ASAP7_75t_L]

set mode [file rootname [file tail $::env(FSYNC_HOLD_SDC)]]
if {$stage eq "grt"} {
  if {![grt::have_routes]} {
    error "hold_mode: no global route in $database"
  }
  set parasitics global_routing
} else {
  set parasitics placement
}
estimate_parasitics -$parasitics

proc report_hold {mode when} {
  puts "hold_mode: $mode $when"
  foreach scene {slow fast} {
    foreach {kind check} {min hold max setup} {
      set paths [find_timing_paths -path_delay $kind -scenes $scene -sort_by_slack]
      if {[llength $paths]} {
        puts [format "hold_mode: %s %s %s %.2f ps" $when $scene $check \
                [get_property [lindex $paths 0] slack]]
      }
    }
  }
  report_tns -min
}
report_hold $mode "before repair"

# cells before repair
set block [ord::get_db_block]
set instances_before [dict create]
foreach inst [$block getInsts] {
  dict set instances_before [$inst getName] 1
}

# ============================================================================
# Margins
# ============================================================================

# Margins by class (runs/hold_recovery.rst). On the rebuilt layout of passes
# 8 to 10, endpoints near their margin lost hold between global route and
# routing, at most 7.9 ps on register inputs, 7.3 ps on scan inputs between
# leaves, 4.7 ps on hops inside one leaf and 13.1 ps on SRAM inputs, and
# gained on average from the tree to global route. With the final stage's
# 2 ps, global route repairs to 10 ps and SRAM inputs to 15 ps, and the tree
# to 1 ps above. No hop inside one leaf held less than 14.8 ps on that tree.
#
# The repair's own setup margin is zero, and a hold cell delays about 55 ps
# at SS, so the setup margin of each stage is given to it.
if {$stage eq "tree"} {
  set margin       $::env(HOLD_SLACK_MARGIN)
  set macro_margin 16
  set scan_margin  11
  set hop_margin   10
  set setup_margin $::env(SETUP_SLACK_MARGIN)
} else {
  set margin       10
  set macro_margin 15
  set scan_margin  10
  set hop_margin   10
  set setup_margin 10
}

# ============================================================================
# Repair
# ============================================================================

# repair_timing -hold can stop improving an endpoint while it goes on adding
# a buffer an iteration elsewhere, and its iteration bound does not end it.
# The share of new buffers bounds it instead. That bound ends the repair
# with RSZ-0060, an error, and the buffers placed until then stay.
#
# The repair takes the hold cells of repair_post.tcl first. It uses one
# cell for a whole run and skips a path whose setup slack is less than that
# cell's delay (HB4xp67, about 55 ps at SS), so a second run with the hold
# cells barred gives those paths BUFx2 buffers.
proc repair_hold {margin} {
  foreach cells {free barred} {
    if {$cells eq "free"} {
      unset_dont_use $::hold_cells
    } else {
      set_dont_use $::hold_cells
    }
    if {[catch {repair_timing -hold -hold_margin $margin -setup_margin $::setup_margin \
                  -max_buffer_percent $::env(FSYNC_HOLD_BUFFER_PERCENT) \
                  -max_iterations $::env(FSYNC_HOLD_ITERATIONS) -verbose} message]} {
      if {![string match *RSZ-0060* $message]} {
        error $message
      }
      puts "hold_mode: repair to $margin ps ended at the buffer share"
      return
    }
  }
}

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

# SRAM inputs take their extra margin as hold uncertainty on the SRAM clock
# pins, which replaces the 8 ps of the mode SDCs there. A false path on
# every other endpoint would also reset the SDCs' own hold exceptions that
# end on them.
set block_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[regexp {clk$} [[$iterm getMTerm] getName]]} {
      lappend block_clock_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
}
set block_clock_pins [concat {*}$block_clock_pins]
set hold_uncertainty 8
set probe ""
foreach pin [get_pins -of_objects [get_cells -of_objects $block_clock_pins] -filter "direction == input"] {
  set slack [get_property $pin slack_min]
  if {[string is double -strict $slack] && abs($slack) < 1e4} {
    set probe $pin
    break
  }
}
if {$probe eq ""} {
  error "hold_mode: no timed SRAM input"
}
set probe_before [get_property $probe slack_min]
set_clock_uncertainty -hold [expr {$hold_uncertainty + $macro_margin - $margin}] $block_clock_pins
set probe_after [get_property $probe slack_min]
puts [format "hold_mode: %d SRAM clock pins, %s from %.2f to %.2f ps" [llength $block_clock_pins] \
        [get_full_name $probe] $probe_before $probe_after]
if {abs($probe_before - $probe_after - ($macro_margin - $margin)) > 0.05} {
  error "hold_mode: SRAM hold uncertainty did not apply"
}
repair_hold $margin
unset_clock_uncertainty -hold $block_clock_pins
unset_path_exceptions -hold -to $scan_inputs
if {[llength $leaf_hops]} {
  set_false_path -hold -to $leaf_hops
}
repair_hold $scan_margin
if {[llength $leaf_hops]} {
  unset_path_exceptions -hold -to $leaf_hops
}
repair_hold $hop_margin

# ============================================================================
# Endpoints left by the repair
# ============================================================================

# Each register input that still fails hold gets a chain of delay buffers
# in front of its pin, one for every 9 ps it misses (a BUFx2 at the fast
# corner), where its setup slack can take them. Inputs inside
# the margin are left to the repair, since the buffer share can end it with
# thousands of them. The names are given because insert_buffer crashes
# while it makes one up. At global route the chains would have no route,
# so the rounds run at the tree only.
set buffer_cell BUFx2_ASAP7_75t_L
set added 0
set rounds [expr {$stage eq "tree" ? $::env(FSYNC_HOLD_MEND_ROUNDS) : 0}]
for {set round 1} {$round <= $rounds} {incr round} {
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
    for {set stage_index 0} {$stage_index < $count} {incr stage_index} {
      incr added
      insert_buffer -buffer_cell $buffer_cell -load_pins $pin \
        -buffer_name hold_${mode}_$added -net_name hold_${mode}_net_$added
    }
  }
  estimate_parasitics -$parasitics
}
puts "hold_mode: $added delay buffers in front of register inputs"

# ============================================================================
# Legalize and report
# ============================================================================

# At global route the nets that legalization moves are routed again, and
# the repair has routed its own buffers.
if {$stage eq "grt"} {
  global_route -start_incremental
  detailed_placement
  global_connect
  global_route -end_incremental \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_hold_${mode}.rpt
} else {
  detailed_placement
  global_connect
}
estimate_parasitics -$parasitics
report_hold $mode "after repair"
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
set prefix [expr {$stage eq "tree" ? "4_2" : "5_1"}]
set channel [open $::env(REPORTS_DIR)/${prefix}_hold_${mode}_added.txt w]
puts $channel [join $added_names "\n"]
close $channel
puts "hold_mode: [llength $added_names] cells added in $mode"

write_db $database
