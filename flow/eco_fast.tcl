# ============================================================================
# eco_fast.tcl
# Hold and slew swaps of the routed database in one mode and corner
# ============================================================================

# The tree stage repairs hold per mode on placement parasitics, and global
# route repairs it again in the functional mode only. On pass 7 the routed
# design then missed hold at FF in capture mode on three inputs of the
# register port (reg_wdata[27], [7] and [10] to u_regs.wdata_q), by up to
# 5.9 ps: the input delay hangs on the clock of one cfg_clk leaf, and the
# capturing registers sit on another leaf about 40 ps later after routing,
# a skew that the placement estimate did not show. Those paths have
# 5.6 ns of setup slack in that mode.
#
# Such last picoseconds are mended here by threshold swaps alone, LVT to
# RVT, which keep every cell outline and pin, so no cell moves and no wire
# changes. The session applies the swaps already listed, times the mode at
# FF with the extracted SPEF, and for each endpoint under the hold margin
# swaps every LVT combinational cell on its worst hold path that is not on
# a clock path and not already listed. It appends them to the candidate
# list, which eco_check.tcl then times in every mode at SS and FF, rejecting
# any swap that leaves an endpoint worse than its target. Registers are not
# swapped in these rounds, since their other paths would slow down too.
#
# On pass 9 the rounds left reg_wdata[27] to u_regs.wdata_q[27] at -0.67 ps
# in capture at FF, with every cell of its path already RVT (two hold
# buffers and the input buffer), and sign-off failed on it. An RVT
# SDFHx1 needs 2.7 ps less hold time there than the LVT cell (+1.93 ps in
# an OpenSTA session on the routed pass 9, not committed). So a register
# that ends a path still under the margin after the rounds is swapped LVT
# to RVT as a last step; eco_check.tcl times its other paths in every mode
# and corner like any other swap.

# The session runs at SS as well. On pass 14 a shift-mode path missed hold
# at SS by 1.26 ps after the routed tree, which the FF sessions do not see.

source [file join [file dirname [info script]] eco_load.tcl]

set db       [ord::get_db]
set block    [ord::get_db_block]
set margin   $::env(FSYNC_ECO_HOLD_MARGIN)
set list     $::env(RESULTS_DIR)/6_1_eco.candidates
eco_require $list "candidate list"

# ============================================================================
# Swaps already listed
# ============================================================================

set listed [dict create]
set list_file [open $list]
foreach line [split [read $list_file] "\n"] {
  if {[string trim $line] eq ""} {
    continue
  }
  lassign $line name master_name
  set inst   [$block findInst $name]
  set master [$db findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    puts "eco_fast: cannot swap $name to $master_name"
    exit 1
  }
  $inst swapMaster $master
  dict set listed $name 1
}
close $list_file

puts "eco_fast: $eco_mode $eco_corner, [dict size $listed] swaps listed, hold [slack_ps min] ps before"

# ============================================================================
# Swaps to RVT
# ============================================================================

# Each round swaps the cells of every endpoint under the margin, then times
# again, until a round finds nothing more to swap.
set added {}
for {set round 1} {$round <= 4} {incr round} {
  set ends [sta::find_timing_paths -path_delay min -group_path_count 1000 \
              -endpoint_path_count 1 -slack_max [sta::time_sta_ui [expr {$margin * 1e-12}]]]
  set count_before [llength $added]
  foreach end $ends {
    foreach pin [[$end path] pins] {
      set inst [$pin instance]
      if {$inst eq "NULL" || [sta::is_clock $pin]} {
        continue
      }
      set odb_inst [sta::sta_to_db_inst $inst]
      if {$odb_inst eq "NULL" || [$odb_inst isDoNotTouch]} {
        continue
      }
      set name [$odb_inst getName]
      if {[dict exists $listed $name]} {
        continue
      }
      set master_name [[$odb_inst getMaster] getName]
      if {[regexp {^(DFF|SDF|DHL|DLL|ICG)} $master_name]} {
        continue
      }
      if {![regexp {^(.*_ASAP7_75t)_L$} $master_name -> stem]} {
        continue
      }
      set slower [$db findMaster ${stem}_R]
      if {$slower eq "NULL"} {
        continue
      }
      $odb_inst swapMaster $slower
      dict set listed $name 1
      lappend added [list $name ${stem}_R]
    }
  }
  puts "eco_fast: round $round, [llength $ends] endpoints under $margin ps, [llength $added] swaps so far, hold [slack_ps min] ps"
  if {[llength $added] == $count_before} {
    break
  }
}

# Capturing registers of the endpoints still under the margin
set ends [sta::find_timing_paths -path_delay min -group_path_count 1000 \
            -endpoint_path_count 1 -slack_max [sta::time_sta_ui [expr {$margin * 1e-12}]]]
set registers 0
foreach end $ends {
  # The path lists its pins from the endpoint back to the startpoint.
  set pin [lindex [[$end path] pins] 0]
  set inst [$pin instance]
  if {$inst eq "NULL"} {
    continue
  }
  set odb_inst [sta::sta_to_db_inst $inst]
  if {$odb_inst eq "NULL" || [$odb_inst isDoNotTouch] || [dict exists $listed [$odb_inst getName]]} {
    continue
  }
  set master_name [[$odb_inst getMaster] getName]
  if {![regexp {^((DFF|SDF).*_ASAP7_75t)_L$} $master_name -> stem]} {
    continue
  }
  set slower [$db findMaster ${stem}_R]
  if {$slower eq "NULL"} {
    continue
  }
  $odb_inst swapMaster $slower
  dict set listed [$odb_inst getName] 1
  lappend added [list [$odb_inst getName] ${stem}_R]
  incr registers
}
puts "eco_fast: [llength $ends] endpoints under $margin ps after the rounds, $registers registers to RVT, hold [slack_ps min] ps"

# Launching registers of the endpoints still under the margin. On pass 12
# the scan hop from u_reader.gen_page[28] to the moved writer entry
# u_writer.out_data[367] stayed at -0.72 ps at FF after its path's cells and
# its capturing register had become RVT; an RVT launching register is
# slower from clock to output. eco_check.tcl times the register's other
# paths in every mode and corner like any other swap.
set ends [sta::find_timing_paths -path_delay min -group_path_count 1000 \
            -endpoint_path_count 1 -slack_max [sta::time_sta_ui [expr {$margin * 1e-12}]]]
set launching 0
foreach end $ends {
  # the last register on the path, from the endpoint back, launches it
  set odb_inst "NULL"
  foreach pin [[$end path] pins] {
    set inst [$pin instance]
    if {$inst eq "NULL"} {
      continue
    }
    set candidate [sta::sta_to_db_inst $inst]
    if {$candidate ne "NULL" && [regexp {^(DFF|SDF)} [[$candidate getMaster] getName]]} {
      set odb_inst $candidate
    }
  }
  if {$odb_inst eq "NULL" || [$odb_inst isDoNotTouch] || [dict exists $listed [$odb_inst getName]]} {
    continue
  }
  set master_name [[$odb_inst getMaster] getName]
  if {![regexp {^((DFF|SDF).*_ASAP7_75t)_L$} $master_name -> stem]} {
    continue
  }
  set slower [$db findMaster ${stem}_R]
  if {$slower eq "NULL"} {
    continue
  }
  $odb_inst swapMaster $slower
  dict set listed [$odb_inst getName] 1
  lappend added [list [$odb_inst getName] ${stem}_R]
  incr launching
}
puts "eco_fast: [llength $ends] endpoints under $margin ps after the capturing registers, $launching launching registers to RVT, hold [slack_ps min] ps"

foreach entry $added {
  puts "eco_fast: [lindex $entry 0] to [lindex $entry 1]"
}
puts "eco_fast: $eco_mode $eco_corner, [llength $added] swaps to RVT, hold [slack_ps min] ps after, setup [slack_ps max] ps"

# ============================================================================
# Slew at FF
# ============================================================================

# On pass 7 the repair net net12947 (place12949, a BUFx10 driving 103 gate
# inputs of the slot table's row update, from u_writer.wq_slot over 20 x 9
# um) reached 327.5 ps at its far pins at FF against the 320 ps limit, while
# it met the limit at SS after the driver swap of eco.tcl. Its slew is that
# of the wire's RC with 98 fF of load. For each net with a pin over the
# limit, the driver becomes SLVT and each LVT gate among its loads RVT,
# whose input pins hold about 4% less capacitance; registers keep their
# cells. On pass 7 that took the net to under the limit at FF in a trial
# session (324.6 ps after the driver swap alone). eco_check.tcl then keeps
# no swap that leaves an endpoint short in any mode or corner.
proc fast_slew_violators {} {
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

proc fast_swap {odb_inst suffix} {
  global db listed added
  set name [$odb_inst getName]
  if {[dict exists $listed $name] || [$odb_inst isDoNotTouch]} {
    return
  }
  set master_name [[$odb_inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t)_L$} $master_name -> stem]} {
    return
  }
  set twin [$db findMaster ${stem}_$suffix]
  if {$twin eq "NULL"} {
    return
  }
  $odb_inst swapMaster $twin
  dict set listed $name 1
  lappend added [list $name ${stem}_$suffix]
}

set slew_pins [fast_slew_violators]
set slew_nets [dict create]
# The timer prints bus brackets bare, while the database keeps them escaped
# in the names that synthesis gave its registers.
foreach pin $slew_pins {
  set iterm [$block findITerm $pin]
  if {$iterm eq "NULL"} {
    set slash [string last / $pin]
    set inst_name [string map {[ \\[ ] \\]} [string range $pin 0 [expr {$slash - 1}]]]
    set iterm [$block findITerm $inst_name/[string range $pin [expr {$slash + 1}] end]]
  }
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    puts "eco_fast: cannot find the net of $pin"
    exit 1
  }
  dict set slew_nets [$iterm getNet] 1
}
dict for {net unused} $slew_nets {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      fast_swap $inst SL
    } elseif {![regexp {^(DFF|SDF|DHL|DLL|ICG)} [[$inst getMaster] getName]]} {
      fast_swap $inst R
    }
  }
  puts "eco_fast: slew net [$net getName], [llength [$net getITerms]] pins"
}
puts "eco_fast: [llength $slew_pins] pins over the slew limit before, [llength [fast_slew_violators]] after"
puts "eco_fast: $eco_mode $eco_corner, [llength $added] swaps in all, hold [slack_ps min] ps, setup [slack_ps max] ps"

if {[llength $added]} {
  set list_file [open $list a]
  foreach entry $added {
    puts $list_file $entry
  }
  close $list_file
}
