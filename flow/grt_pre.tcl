# ============================================================================
# grt_pre.tcl
# Routing layers and test input buffering
# ============================================================================

# Layer range and adjustment of the platform, which the stock floorplan step
# stores in the database and the own floorplan stage does not.
source $::env(FASTROUTE_TCL)

# The stock step sets the cell list only after this hook, and without it the
# repairs below would take RVT and SLVT buffers.
set_dont_use $::env(DONT_USE_CELLS)

# ============================================================================
# Test inputs
# ============================================================================

# The functional SDC holds the test inputs by case analysis, so no repair
# has buffered their nets, and scan_en alone has 18,600 SE pins. The case is
# lifted for one repair_design, which then buffers them by slew. Their port
# buffers come from the tree stage. The margins leave room for the routed
# wires, which are longer than the placement estimate.
set block [ord::get_db_block]
set test_ports [get_ports {test_mode scan_en scan_clk scan_in*}]
set test_names [lmap port $test_ports {get_full_name $port}]

estimate_parasitics -placement
unset_case_analysis $test_ports
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 $test_ports

detailed_placement
global_connect

# ============================================================================
# Registers far from their leaf buffer
# ============================================================================

# The tree builder clusters sinks without regard to the macros, and on the
# pass 8 tree four registers hang on a leaf buffer 27 to 45 um away. One of
# them, u_sched.queue[17][1] at (227.3, 48.9) um west of read-buffer macro 1,
# is on leaf clkbuf_leaf_985_core_clock at (266.3, 47.5) um on the macro's
# east side; its leaf net crossed the macro in 111 um of routed wire, which
# clocked it 14 ps after its leaf, and it was the latest core register of
# passes 7 and 8 (364.6 ps at SS). A register more than 20 um from its leaf
# buffer is moved to the nearest leaf buffer of the same clock, when that one
# is within 20 um and at most half as far. The timing repairs after this
# step (grt_post.tcl and the final stage) see the new arrivals.
set far_limit 20.0
set leaves [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^clkbuf_leaf_[0-9]+_(.+)$} [$inst getName] -> clock]} {
    lassign [lmap value [$inst getLocation] {ord::dbu_to_microns $value}] x y
    dict lappend leaves $clock [list $inst $x $y]
  }
}
set rehomed 0
dict for {clock items} $leaves {
  foreach item $items {
    lassign $item leaf leaf_x leaf_y
    foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
        continue
      }
      lassign [lmap value [$inst getLocation] {ord::dbu_to_microns $value}] x y
      set distance [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
      if {$distance <= $far_limit} {
        continue
      }
      set best ""
      set best_distance 1e9
      foreach other $items {
        lassign $other other_leaf other_x other_y
        set other_distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
        if {$other_distance < $best_distance} {
          set best $other_leaf
          set best_distance $other_distance
        }
      }
      if {$best_distance > $far_limit || $best_distance > $distance / 2.0} {
        puts [format "grt_pre: %s stays on %s, %.1f um away (nearest other leaf %.1f um)" \
          [$inst getName] [$leaf getName] $distance $best_distance]
        continue
      }
      $iterm disconnect
      $iterm connect [[$best findITerm Y] getNet]
      incr rehomed
      puts [format "grt_pre: %s moved from %s (%.1f um) to %s (%.1f um)" \
        [$inst getName] [$leaf getName] $distance [$best getName] $best_distance]
    }
  }
}
puts "grt_pre: $rehomed registers moved to a nearer leaf"

# ============================================================================
# Steiner trees of the clock stage nets
# ============================================================================

# Global routing builds each net as a tree of least wire, which on a stage
# net can reach a far load by way of the others. On pass 13 the net of
# clkbuf_2_2_0_core_clock_copy2 ran south to y = 13 um and back north to its
# loads at y = 54 um, about 150 um from the copy to a load 65 um away, and
# the loads took the clock 60 ps after the copy's output; that branch held
# the latest core registers. A routing alpha near 1 makes the tree close to
# shortest paths from the driver. It is set on every clock net whose loads
# are all tree buffers (no register, clock gate or macro), 69 nets on pass
# 13. On that tree the branch's loads took the clock 35 ps earlier at the
# global-route estimate with an alpha of 0.95 and 25 ps with 0.8. Set on the
# nets that drive clock gates as well, it gave no gain.
set clock_alpha 0.95
set alpha_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driven 0
  set stage_net 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driven 1
    } elseif {[regexp {^(DFF|SDF|ICG|DHL|DLL|fakeram)} [[[$iterm getInst] getMaster] getName]]} {
      set stage_net 0
    }
  }
  if {$driven && $stage_net} {
    set_routing_alpha $clock_alpha -net [$net getName]
    incr alpha_nets
  }
}
puts "grt_pre: routing alpha $clock_alpha on $alpha_nets clock stage nets"

# ============================================================================
# Clock nets above the leaves kept on their rule and layers
# ============================================================================

# When global routing cannot clear an overflow on a clock net that has a
# non-default rule, it drops the rule for that net (GRT-0273) and routes it
# again on the signal layers. On passes 7 and 8 this happened to the
# south-east level-2 net of the core tree, clknet_2_2_0_core_clock: its one
# overflow, present from the fifth extra iteration to the last, was the
# gcell of the pin of its load clkbuf_6_34_0_core_clock at (227.9, 18.1) um,
# and the net was then routed with 88 um on M4 and 156 um on M5 and only 23
# um on M6, where every other net above the leaves lies on M6 and M7 (about
# 60% of the resistance). That quadrant's registers were clocked about 16 ps
# later, against the global-route estimate, than those of the other three.
# With that buffer 3 um further north, on the pass 8 database, the net was
# routed on M6 and M7 without overflow and its latest register came 10.6 ps
# earlier at the global-route estimate.
#
# That pin sat under a crossing of the power grid: a VDD strap on M5 at
# x = 228.3 um, with its via stack to the rails in every row, and a VDD strap
# on M6 at y = 18.2 um. Moved 11 rows north, the buffer still had the M5
# strap beside it, and on the next tree the net overflowed there again.
#
# A trial global route therefore reads its own congestion reports. A buffer
# or inverter on a clock net whose cell lies within 1 um of a gcell that a
# report names for that net is moved to the middle of its cell of the power
# grid, half way between two M5 strap pairs and between two M6 straps (at
# most 2.7 um each way), and legalized, and the trial is run again, for at
# most three rounds. The stock step then routes the design from the start. A
# clock net still named after the last round is printed as a warning; the
# clock report judges what it costs.
proc fsync_clock_overflows {pattern} {
  set found {}
  foreach file [lsort [glob -nocomplain $pattern]] {
    set channel [open $file r]
    set nets {}
    while {[gets $channel line] >= 0} {
      if {[regexp {srcs:\s*(.*)$} $line -> sources]} {
        set nets [regexp -all -inline {net:(\S+)} $sources]
      } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
        foreach {- net} $nets {
          lappend found [list $net $x0 $y0 $x1 $y1]
        }
        set nets {}
      }
    }
    close $channel
  }
  return $found
}

set trial_base $::env(REPORTS_DIR)/congestion_trial
# Middles between the M5 straps (x) and between the M6 straps (y)
proc fsync_grid_middles {block layer vertical} {
  set centers {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ne $layer} {
          continue
        }
        set dx [expr {[$wire xMax] - [$wire xMin]}]
        set dy [expr {[$wire yMax] - [$wire yMin]}]
        if {$vertical && $dy > 10 * $dx} {
          lappend centers [ord::dbu_to_microns [expr {([$wire xMin] + [$wire xMax]) / 2}]]
        } elseif {!$vertical && $dx > 10 * $dy} {
          lappend centers [ord::dbu_to_microns [expr {([$wire yMin] + [$wire yMax]) / 2}]]
        }
      }
    }
  }
  set centers [lsort -real -unique $centers]
  set middles {}
  foreach low [lrange $centers 0 end-1] high [lrange $centers 1 end] {
    if {$high - $low > 1.0} {
      lappend middles [expr {($low + $high) / 2.0}]
    }
  }
  if {[llength $middles] == 0} {
    error "grt_pre: no $layer power straps found"
  }
  return $middles
}
proc fsync_nearest {value candidates} {
  set best [lindex $candidates 0]
  foreach candidate $candidates {
    if {abs($candidate - $value) < abs($best - $value)} {
      set best $candidate
    }
  }
  return $best
}
set middles_x [fsync_grid_middles $block M5 1]
set middles_y [fsync_grid_middles $block M6 0]

set clock_overflows {}
for {set round 1} {$round <= 4} {incr round} {
  foreach file [glob -nocomplain ${trial_base}*.rpt] {
    file delete $file
  }
  global_route -congestion_iterations 30 -congestion_report_iter_step 5 \
    -congestion_report_file ${trial_base}.rpt
  set clock_overflows {}
  foreach item [fsync_clock_overflows ${trial_base}*.rpt] {
    set net [$block findNet [lindex $item 0]]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      lappend clock_overflows $item
    }
  }
  set clock_overflows [lsort -unique $clock_overflows]
  puts "grt_pre: trial global route $round, [llength $clock_overflows] clock net overflows"
  if {[llength $clock_overflows] == 0 || $round == 4} {
    break
  }
  set to_move [dict create]
  foreach item $clock_overflows {
    lassign $item name x0 y0 x1 y1
    puts "grt_pre: overflow on $name in gcell ($x0, $y0) - ($x1, $y1)"
    foreach iterm [[$block findNet $name] getITerms] {
      set inst [$iterm getInst]
      if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        continue
      }
      set box [$inst getBBox]
      lassign [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
                 {ord::dbu_to_microns $value}] bx0 by0 bx1 by1
      if {$bx1 < $x0 - 1.0 || $bx0 > $x1 + 1.0 || $by1 < $y0 - 1.0 || $by0 > $y1 + 1.0} {
        continue
      }
      dict set to_move [$inst getName] $inst
    }
  }
  set moved 0
  dict for {name inst} $to_move {
    set box [$inst getBBox]
    set center_x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set center_y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set shift_x [expr {[fsync_nearest $center_x $middles_x] - $center_x}]
    set shift_y [expr {[fsync_nearest $center_y $middles_y] - $center_y}]
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + [ord::microns_to_dbu $shift_x]}] [expr {$y + [ord::microns_to_dbu $shift_y]}]
    incr moved
    puts [format "grt_pre: %s moved by (%.2f, %.2f) um to the middle of its power grid cell" \
      [$inst getName] $shift_x $shift_y]
  }
  if {$moved == 0} {
    break
  }
  detailed_placement
  dict for {name inst} $to_move {
    puts "grt_pre: $name legalized at [lmap value [$inst getLocation] {ord::dbu_to_microns $value}] um"
  }
}
if {[llength $clock_overflows] > 0} {
  puts "grt_pre: WARNING clock nets still overflow after the trial rounds: $clock_overflows"
}
foreach file [glob -nocomplain ${trial_base}*.rpt] {
  file delete $file
}

# ============================================================================
# Report
# ============================================================================

foreach name $test_names {
  set loads {}
  foreach iterm [[[$block findBTerm $name] getNet] getITerms] {
    lappend loads [[[$iterm getInst] getMaster] getName]
  }
  puts "grt_pre: $name drives [llength $loads] pins ([lsort -unique $loads])"
}
