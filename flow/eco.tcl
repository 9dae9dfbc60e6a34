# ============================================================================
# eco.tcl
# Threshold swap ECO on the routed database
# ============================================================================

# The routed wires cost setup against the placement estimate of the tree
# stage. Paths still short after routing are mended by threshold swaps
# alone, LVT to SLVT, which keep every cell outline and pin, so no cell
# moves and no wire changes. The swaps are made here rather than by
# repair_timing, whose swap move stops with a segmentation fault in the
# global router's callback on a routed database without guides.
#
# The extraction reorders the routed wires in the database, and a database
# written after it lost 27 wire and via shapes in the GDS. This session
# therefore writes only the list of candidate swaps. eco_check.tcl times
# them in every mode at SS and FF, and eco_apply.tcl makes those kept on the
# filled database in a session of its own.

source [file join [file dirname [info script]] eco_load.tcl]

set setup_before [slack_ps max]
set hold_before  [slack_ps min]
puts "eco: before setup $setup_before ps, hold $hold_before ps at SS in func"

# ============================================================================
# Threshold swaps
# ============================================================================

# Each round swaps every LVT cell on the worst path of each endpoint short
# of the margin, then times again, until a round finds nothing to swap. The
# search takes the margin in ps, and the raw slacks are in seconds.
set db       [ord::get_db]
set margin   [expr {$::env(FSYNC_ECO_MARGIN) * 1e-12}]
set swapped  0
set swaps    {}
for {set round 1} {$round <= 10} {incr round} {
  set ends {}
  set swapped_before $swapped
  foreach end [sta::find_timing_paths -path_delay max -group_path_count 500 \
                 -endpoint_path_count 1 -slack_max $::env(FSYNC_ECO_MARGIN)] {
    if {[$end slack] < $margin && [$end path] ne "NULL"} {
      lappend ends $end
    }
  }
  set done {}
  foreach end $ends {
    foreach pin [[$end path] pins] {
      set inst [$pin instance]
      if {$inst eq "NULL" || [dict exists $done $inst]} {
        continue
      }
      dict set done $inst 1
      set odb_inst [sta::sta_to_db_inst $inst]
      if {$odb_inst eq "NULL"} {
        continue
      }
      set name [[$odb_inst getMaster] getName]
      if {[$odb_inst isDoNotTouch] || ![regexp {^(.*_ASAP7_75t)_L$} $name -> stem]} {
        continue
      }
      set faster [$db findMaster ${stem}_SL]
      if {$faster eq "NULL"} {
        continue
      }
      $odb_inst swapMaster $faster
      lappend swaps [list [$odb_inst getName] ${stem}_SL]
      incr swapped
    }
  }
  puts "eco: round $round, [llength $ends] endpoints under $::env(FSYNC_ECO_MARGIN) ps, $swapped swaps so far, setup [slack_ps max] ps"
  if {$swapped == $swapped_before} {
    break
  }
}

# ============================================================================
# Slew
# ============================================================================

# The driver of each net whose pins exceed the slew limit at SS is swapped
# as well, because a stronger driver is the only mend that keeps the wires.
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return $pins
}

set slew_pins [slew_violators]
set drivers {}
foreach pin $slew_pins {
  set net [get_nets -quiet -of_objects [get_pins $pin]]
  if {$net eq ""} {
    continue
  }
  foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
    set odb_inst [sta::sta_to_db_inst [$driver instance]]
    if {$odb_inst eq "NULL" || [dict exists $drivers $odb_inst]} {
      continue
    }
    dict set drivers $odb_inst 1
    set name [[$odb_inst getMaster] getName]
    if {[$odb_inst isDoNotTouch] || ![regexp {^(.*_ASAP7_75t)_L$} $name -> stem]} {
      continue
    }
    set faster [$db findMaster ${stem}_SL]
    if {$faster ne "NULL"} {
      $odb_inst swapMaster $faster
      lappend swaps [list [$odb_inst getName] ${stem}_SL]
      incr swapped
    }
  }
}
puts "eco: [llength $slew_pins] pins over the slew limit before, [llength [slew_violators]] after"

# ============================================================================
# LVT cells of the clock network
# ============================================================================

# The tree stage gives the OCC cells and the tree buffers SLVT, while the
# multiplexers of cfg_clk and ref_clk with scan_clk keep the LVT of
# synthesis. On pass 16 u_cfg_clock_mux.u_mux (AO22x2 LVT) took 32.9 ps at
# FF in shift on the capture clock path of u_regs.wdata_q[19], whose path
# from reg_wdata[19], every cell of it RVT, then missed hold by 0.3 ps; the
# SLVT twin gave +2.1 ps. Each LVT cell that drives a clock net with loads
# in func is a candidate SLVT swap, timed in every mode and corner like the
# others. The tree builder's dummy loads drive nothing and keep their cell.
set clock_cells 0
foreach odb_inst [[ord::get_db_block] getInsts] {
  set name [[$odb_inst getMaster] getName]
  if {[$odb_inst isDoNotTouch] || ![regexp {^(.*_ASAP7_75t)_L$} $name -> stem]
      || [regexp {^(DFF|SDF|DHL|DLL)} $name]} {
    continue
  }
  set sta_inst [sta::find_instance [$odb_inst getName]]
  if {$sta_inst eq "NULL"} {
    continue
  }
  set drives_clock 0
  foreach pin [get_pins -quiet -of_objects $sta_inst -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $pin]
    if {[sta::is_clock $pin] && $net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      set drives_clock 1
    }
  }
  set faster [$db findMaster ${stem}_SL]
  if {!$drives_clock || $faster eq "NULL"} {
    continue
  }
  $odb_inst swapMaster $faster
  lappend swaps [list [$odb_inst getName] ${stem}_SL]
  incr swapped
  incr clock_cells
  puts "eco: clock cell [$odb_inst getName] $name -> ${stem}_SL"
}
puts "eco: $clock_cells LVT cells of the clock network to SLVT"

# ============================================================================
# Early core leaves
# ============================================================================

# The tree builder balances the inputs of the leaf drivers, not their
# registers, so the smallest leaves near the root clock their registers
# earliest. On pass 16 the core registers came from 269.9 to 355.3 ps at SS
# in func (85.3 ps of skew against 80), the earliest behind ICGx2 copies of
# one flop and BUFx2 leaves. Each core leaf driver whose registers all come
# more than 76 ps before the latest core register (the specification's
# 80 ps less 4 ps for the difference between this extraction and
# sign-off's) takes the LVT twin of its SLVT cell, or the RVT twin where the
# LVT one still leaves it early. The twins keep the outline and pins. A twin
# that would clock one of its registers within 2 ps of the latest is not
# taken. In what-if sessions on the routed pass 16 the eight swaps this
# picked took the earliest core register to 279.5 ps at SS in func and
# changed the worst setup and hold of no mode and corner. eco_check.tcl
# times them with the others.
proc core_leaf_sinks {block} {
  set leaves [dict create]
  set queue  [list [[[$block findInst u_occ_a.u_mux.u_mux] findITerm Y] getNet]]
  set seen   [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        continue
      }
      if {[regexp {^(DFF|SDF|DHL|DLL)} [$master getName]]} {
        if {[[$iterm getMTerm] getName] eq "CLK" && $driver ne ""} {
          dict lappend leaves $driver "[$inst getName]/CLK"
        }
        continue
      }
      if {[string match ICG* [$master getName]] && [[$iterm getMTerm] getName] ne "CLK"} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $leaves
}

proc leaf_arrivals {pins} {
  return [lsort -real [lmap pin $pins {get_property [get_pins $pin] arrival_max_rise}]]
}

set leaves  [core_leaf_sinks [ord::get_db_block]]
set latest  -1e9
set earliest 1e9
dict for {driver pins} $leaves {
  set arrivals [leaf_arrivals $pins]
  set latest   [expr {max($latest, [lindex $arrivals end])}]
  set earliest [expr {min($earliest, [lindex $arrivals 0])}]
}
set floor   [expr {$latest - 76.0}]
set ceiling [expr {$latest - 2.0}]
puts [format "eco: core registers from %.1f to %.1f ps at SS in func, leaves below %.1f ps slowed" \
  $earliest $latest $floor]
set slowed 0
dict for {driver pins} $leaves {
  set name [[$driver getMaster] getName]
  if {[$driver isDoNotTouch] || [lindex [leaf_arrivals $pins] 0] >= $floor
      || ![regexp {^(.*_ASAP7_75t)_SL$} $name -> stem]} {
    continue
  }
  set kept $name
  foreach twin [list ${stem}_L ${stem}_R] {
    set master [$db findMaster $twin]
    if {$master eq "NULL"} {
      break
    }
    $driver swapMaster $master
    set arrivals [leaf_arrivals $pins]
    if {[lindex $arrivals end] > $ceiling} {
      break
    }
    set kept $twin
    if {[lindex $arrivals 0] >= $floor} {
      break
    }
  }
  $driver swapMaster [$db findMaster $kept]
  if {$kept ne $name} {
    lappend swaps [list [$driver getName] $kept]
    incr slowed
    set arrivals [leaf_arrivals $pins]
    puts [format "eco: leaf %s %s -> %s, registers %.1f to %.1f ps" [$driver getName] $name $kept \
      [lindex $arrivals 0] [lindex $arrivals end]]
  }
}
set earliest 1e9
dict for {driver pins} $leaves {
  set earliest [expr {min($earliest, [lindex [leaf_arrivals $pins] 0])}]
}
puts [format "eco: %d early leaves slowed, core registers from %.1f ps at SS in func" $slowed $earliest]

puts "eco: $swapped candidate swaps to SLVT"
puts "eco: after setup [slack_ps max] ps, hold [slack_ps min] ps at SS in func"

set list_file [open $::env(RESULTS_DIR)/6_1_eco.candidates w]
puts $list_file [join $swaps "\n"]
close $list_file
