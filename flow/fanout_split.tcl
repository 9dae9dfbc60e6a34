# ============================================================================
# fanout_split.tcl
# Load split of wide repair buffer nets
# ============================================================================

# A buffer or inverter net with more than fanout_bound loads is split by
# halving its loads along the longer side of their box until each group is
# within the bound, and each group but the first gets a copy of the driver,
# fed from the driver's own input and placed beside it. The path keeps its
# number of stages. A copy placed among its loads put a 25 um detour on the
# path to u_reader.tick_last.
# Port buffers are left to the repairs of their inputs.
set fanout_bound 64

proc fanout_groups {loads bound} {
  if {[llength $loads] <= $bound} {
    return [list $loads]
  }
  set xs {}
  set ys {}
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis   [expr {$width >= $height ? 0 : 1}]
  set keyed {}
  foreach iterm $loads {
    lappend keyed [list [lindex [[$iterm getInst] getLocation] $axis] $iterm]
  }
  set sorted [lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}]
  set half   [expr {[llength $sorted] / 2}]
  return [concat [fanout_groups [lrange $sorted 0 [expr {$half - 1}]] $bound] \
                 [fanout_groups [lrange $sorted $half end] $bound]]
}

set block [ord::get_db_block]
set wide_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK} || [$net isDoNotTouch] || [llength [$net getBTerms]]} {
    continue
  }
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {$driver eq "" || [llength $loads] <= $fanout_bound \
        || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
    continue
  }
  set input_net [[$driver findITerm A] getNet]
  if {$input_net eq "NULL" || [llength [$input_net getBTerms]]} {
    continue
  }
  lappend wide_nets [list $net $driver $input_net $loads]
}

set widest 0
set copies 0
foreach entry $wide_nets {
  lassign $entry net driver input_net loads
  set widest [expr {max($widest, [llength $loads])}]
  set groups [fanout_groups $loads $fanout_bound]
  for {set index 1} {$index < [llength $groups]} {incr index} {
    set group [lindex $groups $index]
    set name  "[$driver getName]_split$index"
    set copy  [odb::dbInst_create $block [$driver getMaster] $name]
    set out   [odb::dbNet_create $block "[$net getName]_split$index"]
    [$copy findITerm A] connect $input_net
    [$copy findITerm Y] connect $out
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $out
    }
    $copy setLocation {*}[$driver getLocation]
    $copy setPlacementStatus PLACED
    incr copies
  }
}
global_connect
puts "fanout_split: [llength $wide_nets] nets over $fanout_bound loads (widest $widest), $copies driver copies"
