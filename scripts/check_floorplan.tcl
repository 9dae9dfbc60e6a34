# ============================================================================
# check_floorplan.tcl
# Placed design against floorplan and scan targets
# ============================================================================

set failures {}

proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL: $message"
}

proc um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc overlaps {box x0 y0 x1 y1} {
  expr {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]}
}

proc contains {box x0 y0 x1 y1} {
  expr {[$box xMin] <= $x0 && [$box yMin] <= $y0 && [$box xMax] >= $x1 && [$box yMax] >= $y1}
}

# ============================================================================
# Inputs
# ============================================================================

set settings {FSYNC_CHECK_DB FSYNC_SYNTH_DB FSYNC_UTILIZATION FSYNC_ASPECT FSYNC_KEEPOUT FSYNC_DIE_SIZE
              FSYNC_SCAN_CHAINS FSYNC_SCAN_EXEMPT MIN_ROUTING_LAYER MAX_ROUTING_LAYER}
foreach name $settings {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL: setting $name is missing"
    exit 1
  }
}
foreach path [list $::env(FSYNC_CHECK_DB) $::env(FSYNC_SYNTH_DB)] {
  if {![file readable $path]} {
    puts "FAIL: missing input $path"
    exit 1
  }
}

# The synthesized netlist sets the outline, so its cell area is read from a
# database of its own.
set synth_db [odb::dbDatabase_create]
odb::read_db $synth_db $::env(FSYNC_SYNTH_DB)
set synth_cell_area 0.0
set macro_area 0.0
set synth_block [[$synth_db getChip] getBlock]
set synth_dbu [$synth_block getDbUnitsPerMicron]
foreach inst [$synth_block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $synth_dbu / $synth_dbu}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set synth_cell_area [expr {$synth_cell_area + $area}]
  }
}

read_db $::env(FSYNC_CHECK_DB)
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]

# a deliberately spoiled copy, for the self-test
if {[info exists ::env(FSYNC_CHECK_SPOIL)] && $::env(FSYNC_CHECK_SPOIL) ne ""} {
  puts "spoiling the design with $::env(FSYNC_CHECK_SPOIL)"
  source $::env(FSYNC_CHECK_SPOIL)
}

set die  [$block getDieArea]
set core [$block getCoreArea]

# ============================================================================
# Outline
# ============================================================================

# Row and site snapping moves the outline by less than a row, well inside
# these tolerances.
set utilization_tolerance 1.0
set aspect_tolerance      0.01

lassign $::env(FSYNC_KEEPOUT) keepout_depth keepout_height
set keepout_area [expr {$keepout_depth * $keepout_height}]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($synth_cell_area + $macro_area) / ($core_area - $keepout_area)}]
puts [format "outline     %.2f x %.2f um die, %.2f x %.2f um core" \
  [um [$die dx]] [um [$die dy]] [um [$core dx]] [um [$core dy]]]
puts [format "utilization %.2f%% (cells %.0f um2, macros %.0f um2)" \
  $utilization $synth_cell_area $macro_area]
# The outline was fixed at RTL freeze from the starting utilization, so it
# must equal the frozen die size. RTL changed after freeze (the clock gates
# of release 1.1 removed about 12,000 enable multiplexers) may fill it less,
# never more than the tolerance above the figure it was derived from.
lassign $::env(FSYNC_DIE_SIZE) frozen_width frozen_height
if {abs([um [$die dx]] - $frozen_width) > 0.01 || abs([um [$die dy]] - $frozen_height) > 0.01} {
  fail [format "die %.3f x %.3f um is not the frozen outline %s x %s um" \
    [um [$die dx]] [um [$die dy]] $frozen_width $frozen_height]
}
if {$utilization > $::env(FSYNC_UTILIZATION) + $utilization_tolerance} {
  fail [format "utilization %.2f%% is over %s%% + %.1f" \
    $utilization $::env(FSYNC_UTILIZATION) $utilization_tolerance]
}

set aspect [expr {double([$die dx]) / [$die dy]}]
puts [format "aspect      %.3f" $aspect]
if {abs($aspect - $::env(FSYNC_ASPECT)) > $aspect_tolerance} {
  fail [format "aspect %.3f is not %s +/- %.2f" $aspect $::env(FSYNC_ASPECT) $aspect_tolerance]
}

set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "BLOCK"} {
    set placed_area [expr {$placed_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
puts [format "placed      %.2f%% of the core less the keep-out" \
  [expr {100.0 * ($placed_area + $macro_area) / ($core_area - $keepout_area)}]]

# ============================================================================
# PLL keep-out
# ============================================================================

# The blockage may exceed the nominal keep-out by up to one micron on a side
# for grid snapping, never more.
set dbu  [$block getDbUnitsPerMicron]
set snap $dbu
set keepout_x0 [$die xMin]
set keepout_x1 [expr {[$die xMin] + round($keepout_depth * $dbu)}]
set keepout_y0 [expr {([$die yMin] + [$die yMax]) / 2 - round($keepout_height * $dbu / 2)}]
set keepout_y1 [expr {$keepout_y0 + round($keepout_height * $dbu)}]

set placement_blocked 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] &&
      [contains $box $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1] &&
      [$box xMax] <= $keepout_x1 + $snap &&
      [$box yMin] >= $keepout_y0 - $snap && [$box yMax] <= $keepout_y1 + $snap} {
    set placement_blocked 1
  }
}
if {!$placement_blocked} {
  fail "no hard placement blockage matches the keep-out"
}

set signal_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend signal_layers [$layer getName]
  }
}
set lower_layers [lrange $signal_layers 0 [lsearch $signal_layers M7]]
foreach layer_name $lower_layers {
  set covered 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq $layer_name &&
        [contains $box $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1]} {
      set covered 1
    }
  }
  if {!$covered} {
    fail "no routing obstruction covers the keep-out on $layer_name"
  }
}

set intruders 0
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && [overlaps [$inst getBBox] $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1]} {
    incr intruders
    if {$intruders <= 5} {
      fail "instance [$inst getName] lies in the keep-out"
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[overlaps $box $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1]} {
        fail "pin [$bterm getName] lies in the keep-out"
      }
    }
  }
}
puts "keep-out    [um [expr {$keepout_x1 - $keepout_x0}]] x [um [expr {$keepout_y1 - $keepout_y0}]] um, $intruders instances inside"

# ============================================================================
# Pin sides
# ============================================================================

set sides {
  north {rx_*}
  south {mem_*}
  east  {tx_* st_time* reg_* ref_clk cfg_clk ref_rst_n cfg_rst_n}
  west  {core_clk scan_clk core_rst_n test_mode scan_en scan_in* scan_out*}
}

proc pin_side {box die} {
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  return inside
}

set pin_count [dict create north 0 south 0 east 0 west 0]
set pin_centre [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set expected ""
  dict for {side patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set expected $side
      }
    }
  }
  if {$expected eq ""} {
    fail "port $name has no side rule"
    continue
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0} {
    fail "port $name has no pin"
    continue
  }
  foreach bpin $bpins {
    if {[$bpin getPlacementStatus] eq "NONE"} {
      fail "port $name is not placed"
      continue
    }
    foreach box [$bpin getBoxes] {
      set side [pin_side $box $die]
      if {$side ne $expected} {
        fail "port $name is on the $side side, not $expected"
      }
      set layer [[$box getTechLayer] getName]
      if {$layer ni $lower_layers} {
        fail "port $name is on $layer, above the signal layers"
      }
      dict set pin_centre $name [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  dict incr pin_count $expected
}
puts "pins        $pin_count"

# core_clk enters just south of the keep-out and scan_clk beside it
set clock_reach [expr {20 * $dbu}]
set scan_reach  [expr {10 * $dbu}]
if {[dict exists $pin_centre core_clk] && [dict exists $pin_centre scan_clk]} {
  set core_y [dict get $pin_centre core_clk]
  set scan_y [dict get $pin_centre scan_clk]
  if {$core_y > $keepout_y0 || $keepout_y0 - $core_y > $clock_reach} {
    fail "core_clk is not within 20 um south of the keep-out"
  }
  if {abs($scan_y - $core_y) > $scan_reach} {
    fail "scan_clk is not within 10 um of core_clk"
  }
}

# ============================================================================
# Macros
# ============================================================================

set macro_rules {
  fakeram7_2048x39   {4 R180}
  fakeregfile_128x64 {4 R180}
  fakeram7_256x256   {2 R180}
  fakeregfile_32x46  {2 R180}
}
set macro_count [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  if {![dict exists $macro_rules $master]} {
    fail "macro [$inst getName] of $master is not in the floorplan"
    continue
  }
  dict incr macro_count $master
  set orient [lindex [dict get $macro_rules $master] 1]
  if {[$inst getOrient] ne $orient} {
    fail "macro [$inst getName] is [$inst getOrient], not $orient"
  }
}
dict for {master rule} $macro_rules {
  set found [expr {[dict exists $macro_count $master] ? [dict get $macro_count $master] : 0}]
  if {$found != [lindex $rule 0]} {
    fail "$found of $master placed, [lindex $rule 0] expected"
  }
}
puts "macros      $macro_count"

# ============================================================================
# Scan chains
# ============================================================================

# Each chain is followed from scan_in[i] to the scan input of the next flop,
# through any buffers and inverters that repair added and through lockup
# latches, until scan_out[i]. Buffers are searched breadth first because
# they can also carry the flop's functional fanout.
proc chain_targets {net} {
  set targets {}
  set frontier [list $net]
  set seen [dict create]
  for {set depth 0} {$depth < 16 && [llength $frontier] > 0} {incr depth} {
    set next {}
    foreach current $frontier {
      if {[dict exists $seen [$current getName]]} {
        continue
      }
      dict set seen [$current getName] 1
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin    [[$iterm getMTerm] getName]
        if {[string match SDF* $master] && $pin eq "SI"} {
          lappend targets [list flop $inst]
        } elseif {[string match DLL* $master] && $pin eq "D"} {
          lappend targets [list latch $inst]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
          set out [output_net $inst]
          if {$out ne "NULL"} {
            lappend next $out
          }
        }
      }
      foreach bterm [$current getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
          lappend targets [list port $bterm]
        }
      }
    }
    set frontier $next
  }
  return $targets
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# The clock domain of a flop, the root clock net found by walking its clock
# pin back through buffers, inverters and clock gates
proc flop_domain {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[$net getName] in {core_clock rx_clock ref_clock cfg_clock}} {
      return [$net getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      set input [$driver findITerm CLK]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

set on_chain [dict create]
set chain_lengths {}
set chain_latches {}
set chain_domains {}
for {set index 0} {$index < $::env(FSYNC_SCAN_CHAINS)} {incr index} {
  set port [$block findBTerm "scan_in\[$index\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fail "scan_in\[$index\] is missing or unconnected"
    continue
  }
  set net [$port getNet]
  set length 0
  set latches 0
  set end ""
  set domain ""
  for {set step 0} {$step < 100000} {incr step} {
    set targets [chain_targets $net]
    if {[llength $targets] != 1} {
      if {[llength $targets] > 1} {
        set end "a fork into [llength $targets] scan inputs"
      }
      break
    }
    lassign [lindex $targets 0] kind object
    if {$kind eq "port"} {
      set end [$object getName]
      break
    }
    if {$kind eq "flop"} {
      set name [$object getName]
      if {[dict exists $on_chain $name]} {
        fail "flop $name is on chains [dict get $on_chain $name] and $index"
        break
      }
      dict set on_chain $name $index
      if {$length == 0} {
        set domain [flop_domain $object]
      }
      incr length
    } else {
      incr latches
    }
    set net [output_net $object]
    if {$net eq "NULL"} {
      break
    }
  }
  if {$end ne "scan_out\[$index\]"} {
    fail "chain $index from scan_in\[$index\] ends at '$end' after $length flops"
  }
  lappend chain_lengths $length
  lappend chain_latches $latches
  lappend chain_domains $domain
}
puts "chains      $chain_lengths"
puts "latches     $chain_latches"

# Chains without a lockup latch stay in one domain. The chains of each
# domain are balanced within 10%, and the chains are split between the
# domains so that no move of one chain from a domain to another would
# shorten the longest. The ref and cfg chain holds the latch and is exempt.
set domains [dict create]
foreach length $chain_lengths latches $chain_latches domain $chain_domains {
  if {$latches != 0} {
    continue
  }
  if {$domain eq ""} {
    fail "a chain of $length flops without a lockup latch starts on a flop of no clock root"
    continue
  }
  dict lappend domains $domain $length
}
dict for {domain lengths} $domains {
  set longest  [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  if {$longest == 0 || $longest - $shortest > 0.10 * $longest} {
    fail "balanced chains of $domain run from $shortest to $longest flops, beyond 10%"
  }
}
set longest_now 0.0
dict for {domain lengths} $domains {
  set longest_now [expr {max($longest_now, double([tcl::mathop::+ {*}$lengths]) / [llength $lengths])}]
}
dict for {from from_lengths} $domains {
  dict for {to to_lengths} $domains {
    if {$from eq $to || [llength $from_lengths] < 2} {
      continue
    }
    set longest_moved 0.0
    dict for {domain lengths} $domains {
      set count [llength $lengths]
      if {$domain eq $from} {
        incr count -1
      } elseif {$domain eq $to} {
        incr count
      }
      set longest_moved [expr {max($longest_moved, double([tcl::mathop::+ {*}$lengths]) / $count)}]
    }
    if {$longest_moved < $longest_now - 1.0} {
      fail [format "balanced chains: one chain moved from %s to %s would shorten the longest from %.0f to %.0f flops" \
        $from $to $longest_now $longest_moved]
    }
  }
}
puts "domains     [dict map {domain lengths} $domains {llength $lengths}]"

set unscanned 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master getType] eq "BLOCK"} {
    continue
  }
  set name [$inst getName]
  if {[dict exists $on_chain $name]} {
    continue
  }
  set exempt [string match DLL* [$master getName]]
  foreach pattern $::env(FSYNC_SCAN_EXEMPT) {
    if {[string match $pattern $name]} {
      set exempt 1
    }
  }
  if {!$exempt && ![string match ICG* [$master getName]]} {
    incr unscanned
    if {$unscanned <= 5} {
      fail "flop $name ([$master getName]) is on no chain"
    }
  }
}
if {$unscanned > 5} {
  fail "[expr {$unscanned - 5}] more flops are on no chain"
}

# ============================================================================
# Routing layers
# ============================================================================

set top_index [lsearch $signal_layers $::env(MAX_ROUTING_LAYER)]
set bottom_index [lsearch $signal_layers $::env(MIN_ROUTING_LAYER)]
if {$::env(MAX_ROUTING_LAYER) ne "M7"} {
  fail "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER), not M7"
}
if {$bottom_index < 0 || $bottom_index > $top_index} {
  fail "MIN_ROUTING_LAYER $::env(MIN_ROUTING_LAYER) is not below M7"
}

set high_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [lsearch $lower_layers [$layer getName]] < 0 &&
        [$layer getType] eq "ROUTING"} {
      incr high_wires
      if {$high_wires <= 5} {
        fail "net [$net getName] is routed on [$layer getName]"
      }
      break
    }
  }
}

# ============================================================================
# Verdict
# ============================================================================

if {[llength $failures] > 0} {
  puts "check_floorplan: [llength $failures] failures"
  exit 1
}
puts "check_floorplan: pass"
