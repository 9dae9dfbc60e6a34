# ============================================================================
# eco_clock_pick.tcl
# Tree stages to strengthen above the latest registers
# ============================================================================

# The tree stage makes a core tree buffer BUFx24 when its output drives
# only buffers, three or more (clock_upsize.tcl). A level-7 buffer of the
# tree builder that also drives one of the tree builder's dummy loads
# (clkload*) keeps its BUFx12. On pass 9, clkbuf_7_68__f_core_clock drove
# 18 leaf buffers and one dummy inverter, 34.6 fF at 38.1 ps, and every
# core register later than the 350 ps limit at SS (351.0 ps at worst) hung
# below it. As a BUFx24 on the routed database and its extracted wires, the
# latest register below it came at 347.3 ps (an OpenSTA session, not
# committed).
#
# This session extracts the filled database, times the functional mode at
# SS with the 5% late derate, as scripts/clock_report.tcl does, and lists
# each BUFx12 stage directly above a leaf buffer of a register clocked later
# than the limit less a margin, when the stage's loads are buffers, three or
# more, and dummy loads. eco_clock.tcl makes the swaps and routes again.

set ::env(FSYNC_ECO_MODE)   func
set ::env(FSYNC_ECO_CORNER) slow
source [file join [file dirname [info script]] eco_load.tcl]

set limit_ps  350.0
set margin_ps 3.0
set block [ord::get_db_block]
set db    [ord::get_db]

proc driver_of {net} {
  if {$net eq "NULL"} {
    return "NULL"
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

# Registers behind each OCC multiplexer, found as clock_report.tcl does
proc occ_registers {block mux_name} {
  set mux [$block findInst $mux_name]
  if {$mux eq "NULL"} {
    puts "eco_clock_pick: OCC multiplexer $mux_name is missing"
    exit 1
  }
  set found {}
  set queue [list [[$mux findITerm Y] getNet]]
  set seen  [dict create]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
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
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          lappend found $inst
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
  return $found
}

set late     0
set worst    0.0
set stages   [dict create]
set skipped  [dict create]
foreach mux_name {u_occ_a.u_mux.u_mux u_occ_b.u_mux.u_mux} {
  set registers [occ_registers $block $mux_name]
  if {[llength $registers] == 0} {
    puts "eco_clock_pick: no register behind $mux_name"
    exit 1
  }
  foreach inst $registers {
    set arrival [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      puts "eco_clock_pick: [$inst getName] has no clock arrival"
      exit 1
    }
    set worst [expr {max($worst, $arrival)}]
    if {$arrival <= $limit_ps - $margin_ps} {
      continue
    }
    incr late
    set leaf  [driver_of [[$inst findITerm CLK] getNet]]
    set stage [expr {$leaf eq "NULL" ? "NULL" : [driver_of [[$leaf findITerm A] getNet]]}]
    if {$stage eq "NULL" || ![regexp {^BUFx12_ASAP7_75t_(SL|L|R)$} [[$stage getMaster] getName] -> flavor]} {
      dict incr skipped [expr {$stage eq "NULL" ? "none" : [$stage getName]}]
      continue
    }
    set buffers 0
    set other   0
    foreach iterm [[[$stage findITerm Y] getNet] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[string match BUF* [[$load getMaster] getName]]} {
        incr buffers
      } elseif {![string match clkload* [$load getName]]} {
        incr other
      }
    }
    if {$buffers < 3 || $other > 0} {
      dict incr skipped [$stage getName]
      continue
    }
    dict incr stages "[$stage getName] BUFx24_ASAP7_75t_$flavor"
  }
}

puts [format "eco_clock_pick: latest register %.1f ps, %d registers later than %.1f ps" \
  $worst $late [expr {$limit_ps - $margin_ps}]]
set list_file [open $::env(RESULTS_DIR)/6_1_clock.swaps w]
dict for {entry count} $stages {
  puts $list_file $entry
  puts "eco_clock_pick: $entry above $count late registers"
}
close $list_file
dict for {name count} $skipped {
  puts "eco_clock_pick: $name above $count late registers does not qualify"
}
