# ============================================================================
# clock_upsize.tcl
# Core tree stages split and sized for their load
# ============================================================================

# The tree builder sizes every stage above the leaves as BUFx12. A stage of
# the core tree whose loads are tree stages becomes a BUFx12f, or a BUFx24
# where those loads come to 55 fF or more with their wire (priced on the
# clock layer, half-perimeter times 1.2). From the Liberty tables at SS and
# 40 ps of input slew, the BUFx12f is 8 ps faster than the BUFx12 at every
# load and faster than the BUFx24 up to about 55 fF, with the BUFx24's input
# capacitance and 60% of its area. Leaf drivers are sized by
# clock_leaves.tcl. Any other LVT or RVT buffer of the tree becomes its SLVT
# twin: the clock net repair of the tree builder takes its repeaters from
# the cells that synthesis may use, and one LVT BUFx12 between the root
# buffer and the first tree stage took 46 ps at global route on pass 7,
# against 27 ps for the SLVT repeater of pass 6.
set upsize_load 55.0
set wire_cap    0.176

proc upsize_pin_cap {iterm} {
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock]} {
    return 0.0
  }
  set key "[$master getName]/[[$iterm getMTerm] getName]"
  if {![dict exists $::upsize_caps $key]} {
    set pins [get_lib_pins -quiet */$key]
    dict set ::upsize_caps $key [expr {[llength $pins] ? [get_property [lindex $pins 0] capacitance] : 0.0}]
  }
  return [dict get $::upsize_caps $key]
}
set ::upsize_caps [dict create]

proc upsize_is_stage {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[regexp {^(BUF|ICG)} $master] && ![string match clkload* [$inst getName]]}]
}

set block  [ord::get_db_block]
set strong [[ord::get_db] findMaster BUFx24_ASAP7_75t_SL]
set fast   [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
set mux    [$block findInst u_occ_a.u_mux.u_mux]
if {$mux eq "NULL" || $strong eq "NULL" || $fast eq "NULL"} {
  error "clock_upsize: u_occ_a.u_mux.u_mux, BUFx24_ASAP7_75t_SL or BUFx12f_ASAP7_75t_SL is missing"
}

# ============================================================================
# Wide stages
# ============================================================================

# The tree builder places no buffer within 100 um of a quadrant stage, so
# each quadrant stage drives every stage above the leaves in its quadrant:
# 16 with the leaves of the ungated registers, 32 with the gate leaves of
# 1.1, where that net took 57 ps and 43 ps more on its wire at SS at the
# tree stage. A stage with 20 or more stage loads is split into four
# copies on its own input net: its loads are cut at the median of the
# longer side, twice, and each quarter is driven by a copy placed where the
# stage stood. On the gated placement at global route (SS, clock wires on
# M6) the core registers were clocked at 364.8 ps on average and 395.9 ps
# at the latest with a level of four buffers below the stage, 354.8 and
# 400.2 ps with the copies halfway to their quarters (the first stage's net
# grew to 97 fF), and 338.9 and 379.4 ps with the copies at the stage.
# Dummy loads on such a net are removed, since they balanced its pin load.
proc upsize_quarters {points depth} {
  if {$depth == 0 || [llength $points] < 2} {
    return [list $points]
  }
  set xs [lsort -integer [lmap point $points {lindex $point 1}]]
  set ys [lsort -integer [lmap point $points {lindex $point 2}]]
  set axis   [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $points]
  set half   [expr {[llength $sorted] / 2}]
  return [concat [upsize_quarters [lrange $sorted 0 [expr {$half - 1}]] [expr {$depth - 1}]] \
                 [upsize_quarters [lrange $sorted $half end] [expr {$depth - 1}]]]
}

# a tree buffer whose loads are tree stages, not registers
proc upsize_drives_stages {inst} {
  if {![string match BUF* [[$inst getMaster] getName]]} {
    return 0
  }
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach sink [$net getITerms] {
    if {[$sink isInputSignal] && ![upsize_is_stage [$sink getInst]] && ![string match clkload* [[$sink getInst] getName]]} {
      return 0
    }
  }
  return 1
}

# With 1,391 leaf drivers on the core root, the tree builder put a level of
# two-load stages below the quadrant stages (16 stages of fanout 2, about
# 30 ps each), where 1,286 leaf drivers gave none. A tree stage whose two
# loads are tree stages, on a net of four or more stage loads, is taken out
# and its loads hang on its input net, which then counts as a wide stage.
set collapsed 0
set pending [list [[$mux findITerm Y] getNet]]
set seen    [dict create]
while {[llength $pending]} {
  set pending [lassign $pending net]
  if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  set stages {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [upsize_drives_stages [$iterm getInst]]} {
      lappend stages [$iterm getInst]
    }
  }
  set again 0
  foreach inst $stages {
    set output [[$inst findITerm Y] getNet]
    set loads  [lmap sink [$output getITerms] {expr {[$sink isInputSignal] ? $sink : [continue]}}]
    set names [lmap sink $loads {[$sink getInst] getName}]
    if {[llength $stages] >= 4 && [llength $loads] == 2 && [string match clkbuf_* [$inst getName]]
        && [llength [lsearch -all -glob $names clkbuf_*]] == 2} {
      foreach sink $loads {
        $sink disconnect
        $sink connect $net
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr collapsed
      set again 1
    } else {
      lappend pending $output
    }
  }
  if {$again} {
    dict unset seen [$net getName]
    lappend pending $net
  }
}
puts "clock_upsize: $collapsed two-load core tree stages taken out"

set added   0
set split   0
set pending [list [[$mux findITerm Y] getNet]]
set seen    [dict create]
while {[llength $pending]} {
  set pending [lassign $pending net]
  if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  set wide {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]] || [string match clkload* [$inst getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    set loads   {}
    set dummies {}
    foreach sink [$output getITerms] {
      if {![$sink isInputSignal]} {
        continue
      }
      set load [$sink getInst]
      if {[string match clkload* [$load getName]]} {
        lappend dummies $load
      } elseif {[upsize_drives_stages $load]} {
        lassign [$sink getAvgXY] found x y
        lappend loads [list $sink $x $y]
      } else {
        set loads {}
        break
      }
    }
    if {[llength $loads] < 20} {
      lappend pending $output
      continue
    }
    lappend wide [list $inst $output $loads $dummies]
  }
  foreach item $wide {
    lassign $item inst output loads dummies
    foreach dummy $dummies {
      odb::dbInst_destroy $dummy
    }
    lassign [$inst getLocation] x0 y0
    set index 0
    foreach quarter [upsize_quarters $loads 2] {
      set name  "[$inst getName]_copy$index"
      set stage [odb::dbInst_create $block [$inst getMaster] $name]
      set stage_net [odb::dbNet_create $block "${name}_out"]
      $stage_net setSigType CLOCK
      [$stage findITerm A] connect $net
      [$stage findITerm Y] connect $stage_net
      foreach point $quarter {
        set sink [lindex $point 0]
        $sink disconnect
        $sink connect $stage_net
      }
      $stage setLocation $x0 $y0
      $stage setPlacementStatus PLACED
      lappend pending $stage_net
      incr index
      incr added
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr split
  }
}
puts "clock_upsize: $split wide core tree stages split into $added copies"

# ============================================================================
# Sizes
# ============================================================================

set pending [list [[$mux findITerm Y] getNet]]
set seen    [dict create]
set swapped  0
set quick    0
set flavored 0
set kept     0
while {[llength $pending]} {
  set pending [lassign $pending net]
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
    if {![string match BUF* [$master getName]] || [string match clkload* [$inst getName]]} {
      continue
    }
    set load [[$inst findITerm Y] getNet]
    if {$load eq "NULL"} {
      continue
    }
    lappend pending $load

    # stages whose loads are all tree stages, with their pin and wire load
    set above 1
    set cap   0.0
    foreach sink [$load getITerms] {
      if {![$sink isInputSignal]} {
        continue
      }
      if {![upsize_is_stage [$sink getInst]] && ![string match clkload* [[$sink getInst] getName]]} {
        set above 0
        break
      }
      set cap [expr {$cap + [upsize_pin_cap $sink]}]
    }
    if {$above} {
      set box [$load getTermBBox]
      set cap [expr {$cap + 1.2 * $wire_cap * [ord::dbu_to_microns [expr {[$box dx] + [$box dy]}]]}]
    }
    if {$above && $cap < $upsize_load} {
      if {[$master getName] ne [$fast getName]} {
        $inst swapMaster $fast
        incr quick
      }
      continue
    }
    if {!$above} {
      set twin [regsub {_ASAP7_75t_(L|R)$} [$master getName] _ASAP7_75t_SL]
      if {$twin ne [$master getName]} {
        $inst swapMaster [[ord::get_db] findMaster $twin]
        incr flavored
      } else {
        incr kept
      }
      continue
    }
    if {[$master getName] ne [$strong getName]} {
      $inst swapMaster $strong
      incr swapped
    }
  }
}
puts "clock_upsize: core tree, $swapped stages made [$strong getName] (load $upsize_load fF or more),\
      $quick made [$fast getName], $flavored made SLVT, $kept others kept"

# ============================================================================
# Duty
# ============================================================================

# Each SLVT buffer of the tree is slower falling than rising at SS (BUFx12
# and BUFx24 by 3 to 3.5 ps in the Liberty tables at 10 to 20 fF), so the
# high phase widens by about 3 ps a stage: on the gated tree at global route
# the OCC simulation at SS saw the watched clock gates pass capture pulses
# 496 to 500 ps high, against the OCC output's 479 ps and a window of 447.1
# to 494.1 ps, and the timer gave 472.3 ps at the multiplexer and 491.1 ps at
# a gate output. The root buffer and the first stage with more than one load,
# which every core register's clock passes in turn, become inverters: the
# two inverters cancel each other's mismatch, the two buffers' widening goes,
# and the stages between them carry the inverted clock and narrow its high
# phase. The root becomes an INVx8 (4.6 fF on the OCC multiplexer), the
# repeaters between them BUFx24 and the first stage a CKINVDCx20. On that
# global route the timer then gave 473.3 ps of high phase at the same gate
# output, and the gate's clock arrived 1.8 ps later (333.6 ps); an INVx8 as
# the first stage left 103 ps of slew on its net and took 16 ps more.
set root_buffer [$block findInst core_clock_root_buf]
if {$root_buffer eq "NULL"} {
  error "clock_upsize: core_clock_root_buf is missing"
}
set chain [list $root_buffer]
set stage $root_buffer
while {1} {
  set loads {}
  foreach sink [[[$stage findITerm Y] getNet] getITerms] {
    if {[$sink isInputSignal]} {
      lappend loads $sink
    }
  }
  if {[llength [[[$stage findITerm Y] getNet] getBTerms]] || [llength $loads] == 0} {
    error "clock_upsize: the core trunk after [$stage getName] has no stage load"
  }
  set next [[lindex $loads 0] getInst]
  if {![string match BUF* [[$next getMaster] getName]] || [[[lindex $loads 0] getMTerm] getName] ne "A"} {
    error "clock_upsize: the core trunk after [$stage getName] reaches [$next getName], not a buffer"
  }
  if {[llength $loads] > 1} {
    error "clock_upsize: [$stage getName] drives [llength $loads] loads on the core trunk"
  }
  lappend chain $next
  set stage $next
  set fanout 0
  foreach sink [[[$stage findITerm Y] getNet] getITerms] {
    if {[$sink isInputSignal]} {
      incr fanout
    }
  }
  if {$fanout > 1} {
    break
  }
}
set first_stage [lindex $chain end]
$root_buffer swapMaster [[ord::get_db] findMaster INVx8_ASAP7_75t_SL]
foreach repeater [lrange $chain 1 end-1] {
  $repeater swapMaster $strong
}
$first_stage swapMaster [[ord::get_db] findMaster CKINVDCx20_ASAP7_75t_SL]
puts "clock_upsize: core trunk [join [lmap inst $chain {$inst getName}] { -> }],\
      [$root_buffer getName] and [$first_stage getName] made inverters"
