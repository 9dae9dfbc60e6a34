# ============================================================================
# scan_stitch.tcl
# Scan chains by clock domain and placement
# ============================================================================

set block [ord::get_db_block]

set chain_count   $::env(FSYNC_SCAN_CHAINS)
set domain_clocks {core_clk rx_clk ref_clk cfg_clk}
set balance_limit 0.10

proc is_sequential {master} {
  return [expr {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL)} [$master getName]]}]
}

# Clock ports that reach a net through the clock network. The search stops
# at registers and macros, and follows only the clock input of a clock gate.
proc clock_domains {start domain_clocks} {
  set ports {}
  set queue [list $start]
  set seen  [dict create]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[lsearch $domain_clocks [$bterm getName]] >= 0} {
        lappend ports [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {![$iterm isOutputSignal] || [is_sequential $master]} {
        continue
      }
      foreach input [[$iterm getInst] getITerms] {
        if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
          continue
        }
        if {[string match ICG* [$master getName]] && [[$input getMTerm] getName] ne "CLK"} {
          continue
        }
        lappend queue [$input getNet]
      }
    }
  }
  return [lsort -unique $ports]
}

# Registers in the fan-in of a net, up to four gates back. A synchronizer
# stage with a synchronous reset has a gate between it and the other domain.
proc source_registers {start} {
  set found {}
  set level [list $start]
  for {set depth 0} {$depth < 4 && [llength $level] > 0} {incr depth} {
    set next {}
    foreach net $level {
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        set driver [$iterm getInst]
        if {[is_sequential [$driver getMaster]]} {
          lappend found $driver
          continue
        }
        foreach input [$driver getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend next [$input getNet]
          }
        }
      }
    }
    set level $next
  }
  return [lsort -unique $found]
}

# Serpentine through 5 um bands from south to north.
proc snake_order {insts} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set band [expr {$y / 5000}]
    set key  [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $key $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

proc split_even {items parts} {
  set result {}
  set total [llength $items]
  set start 0
  for {set part 0} {$part < $parts} {incr part} {
    set end [expr {($part + 1) * $total / $parts}]
    lappend result [lrange $items $start [expr {$end - 1}]]
    set start $end
  }
  return $result
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan_stitch: port $name is missing"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {block inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# ---------------------------------------------------------------- domains
set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend scan_flops $inst
  }
}

set domain_of [dict create]
set members   [dict create]
foreach clock $domain_clocks {
  dict set members $clock {}
}
foreach inst $scan_flops {
  set clock_net [[$inst findITerm CLK] getNet]
  if {![dict exists $domain_of $clock_net]} {
    dict set domain_of $clock_net [clock_domains $clock_net $domain_clocks]
  }
  set domain [dict get $domain_of $clock_net]
  if {[llength $domain] != 1} {
    error "scan_stitch: [$inst getName] is clocked by {$domain}"
  }
  dict lappend members $domain $inst
}

# A first synchronizer stage takes its data from a register of another
# domain. It may not end a chain.
set first_stage [dict create]
foreach inst $scan_flops {
  set own_domain [dict get $domain_of [[$inst findITerm CLK] getNet]]
  foreach source [source_registers [[$inst findITerm D] getNet]] {
    if {[[$source getMaster] isBlock]} {
      continue
    }
    set source_net [[$source findITerm CLK] getNet]
    if {![dict exists $domain_of $source_net]} {
      dict set domain_of $source_net [clock_domains $source_net $domain_clocks]
    }
    if {[dict get $domain_of $source_net] ne $own_domain} {
      dict set first_stage $inst 1
    }
  }
}

# ---------------------------------------------------------------- chain plan
# ref and cfg share the last chain. The others are split between core and rx
# so that their lengths stay closest.
set core_count [llength [dict get $members core_clk]]
set rx_count   [llength [dict get $members rx_clk]]
set shared     [expr {[llength [dict get $members ref_clk]] + [llength [dict get $members cfg_clk]] > 0}]
set split_chains [expr {$chain_count - $shared}]

set best_spread 1e9
for {set rx_chains 1} {$rx_chains < $split_chains} {incr rx_chains} {
  set core_chains [expr {$split_chains - $rx_chains}]
  set lengths [list \
    [expr {$core_count / $core_chains}] [expr {($core_count + $core_chains - 1) / $core_chains}] \
    [expr {$rx_count / $rx_chains}] [expr {($rx_count + $rx_chains - 1) / $rx_chains}]]
  set longest [tcl::mathfunc::max {*}$lengths]
  set spread [expr {double($longest - [tcl::mathfunc::min {*}$lengths]) / $longest}]
  if {$spread < $best_spread} {
    set best_spread $spread
    set best_rx     $rx_chains
  }
}
set core_chains [expr {$split_chains - $best_rx}]

# ---------------------------------------------------------------- order
# Each domain is cut into vertical strips of equal count, west to east. A
# chain climbs the west half of its strip and comes down the east half, so
# both of its ends stay near the south edge, where the scan pins are.
set chains {}
foreach {clock parts} [list core_clk $core_chains rx_clk $best_rx] {
  set by_x {}
  foreach inst [dict get $members $clock] {
    lappend by_x [list [lindex [$inst getLocation] 0] $inst]
  }
  set sorted {}
  foreach item [lsort -integer -index 0 $by_x] {
    lappend sorted [lindex $item 1]
  }
  foreach strip [split_even $sorted $parts] {
    lassign [split_even $strip 2] west_half east_half
    lappend chains [list $clock [concat [snake_order $west_half] [lreverse [snake_order $east_half]]]]
  }
}
if {$shared} {
  set ref_part [snake_order [dict get $members ref_clk]]
  set cfg_part [lreverse [snake_order [dict get $members cfg_clk]]]
  lappend chains [list ref_clk+cfg_clk [concat $ref_part $cfg_part] [llength $ref_part]]
}

# ---------------------------------------------------------------- stitch
set scan_enable [port_net $block scan_en]
foreach flavor {L R SL} {
  set lockup_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_$flavor]
  if {$lockup_master ne "NULL"} {
    break
  }
}

set report {}
set index 0
foreach chain $chains {
  lassign $chain domain flops ref_length

  # Move the last register that is no first synchronizer stage to the end.
  for {set last [expr {[llength $flops] - 1}]} {$last >= 0} {incr last -1} {
    if {![dict exists $first_stage [lindex $flops $last]]} {
      break
    }
  }
  if {$last < 0} {
    error "scan_stitch: chain $index holds only first synchronizer stages"
  }
  if {$ref_length ne "" && $last < $ref_length} {
    error "scan_stitch: every cfg register of chain $index is a first synchronizer stage"
  }
  set flops [concat [lreplace $flops $last $last] [list [lindex $flops $last]]]

  # The ref part ends on the lockup latch, which a first stage may not feed
  # either, so the same move is made inside the ref part.
  if {$ref_length ne "" && $ref_length > 0} {
    for {set last [expr {$ref_length - 1}]} {$last >= 0} {incr last -1} {
      if {![dict exists $first_stage [lindex $flops $last]]} {
        break
      }
    }
    if {$last < 0} {
      error "scan_stitch: every ref register of chain $index is a first synchronizer stage"
    }
    set ref_flops [lrange $flops 0 [expr {$ref_length - 1}]]
    set ref_flops [concat [lreplace $ref_flops $last $last] [list [lindex $ref_flops $last]]]
    set flops [concat $ref_flops [lrange $flops $ref_length end]]
  }

  set previous [port_net $block "scan_in\[$index\]"]
  set position 0
  foreach inst $flops {
    # A lockup latch, open while the ref clock is low, holds the last ref bit
    # for half a cycle so that clock skew into the cfg side cannot race it.
    if {$ref_length ne "" && $position == $ref_length && $position > 0} {
      set last_ref [lindex $flops [expr {$position - 1}]]
      set lockup [odb::dbInst_create $block $lockup_master "scan_lockup_$index"]
      [$lockup findITerm D] connect $previous
      [$lockup findITerm CLK] connect [[$last_ref findITerm CLK] getNet]
      set previous [odb::dbNet_create $block "scan_lockup_${index}_q"]
      [$lockup findITerm Q] connect $previous
      $lockup setLocation {*}[$last_ref getLocation]
      $lockup setPlacementStatus PLACED
    }
    [$inst findITerm SI] connect $previous
    [$inst findITerm SE] connect $scan_enable
    set previous [output_net $block $inst QN]
    incr position
  }

  # The scan output is tied low in the RTL, so its tie cell is removed.
  set out_port [$block findBTerm "scan_out\[$index\]"]
  if {$out_port eq "NULL"} {
    error "scan_stitch: port scan_out\[$index\] is missing"
  }
  set old_net [$out_port getNet]
  if {$old_net ne "NULL"} {
    $out_port disconnect
    if {[llength [$old_net getBTerms]] == 0} {
      foreach iterm [$old_net getITerms] {
        if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
          odb::dbInst_destroy [$iterm getInst]
        }
      }
      if {[llength [$old_net getITerms]] == 0} {
        odb::dbNet_destroy $old_net
      }
    }
  }
  $out_port connect $previous

  lappend report [format "%-6d %-16s %6d  %s  %s" $index $domain [llength $flops] \
    [[lindex $flops 0] getName] [[lindex $flops end] getName]]
  incr index
}

# ---------------------------------------------------------------- clock gates
# Clock gates open in shift, except those of the OCCs.
set gates 0
foreach inst [$block getInsts] {
  set exempt 0
  foreach pattern $::env(FSYNC_SCAN_EXEMPT) {
    if {[string match $pattern [$inst getName]]} {
      set exempt 1
    }
  }
  if {[string match ICG* [[$inst getMaster] getName]] && !$exempt} {
    set test_enable [$inst findITerm SE]
    if {[$test_enable getNet] ne "NULL"} {
      $test_enable disconnect
    }
    $test_enable connect $scan_enable
    incr gates
  }
}

# Tie cells left without a load by the gates above.
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      break
    }
  }
}

global_connect

# ---------------------------------------------------------------- report
set lengths {}
foreach chain [lrange $chains 0 [expr {$split_chains - 1}]] {
  lappend lengths [llength [lindex $chain 1]]
}
set longest   [tcl::mathfunc::max {*}$lengths]
set shortest  [tcl::mathfunc::min {*}$lengths]
set spread    [expr {double($longest - $shortest) / $longest}]
set mean      [expr {double([tcl::mathop::+ {*}$lengths]) / [llength $lengths]}]
set deviation [expr {max($longest - $mean, $mean - $shortest) / $mean}]

if {[info exists ::env(REPORTS_DIR)]} {
  set report_file $::env(REPORTS_DIR)/scan_chains.rpt
} else {
  set report_file scan_chains.rpt
}
set channel [open $report_file w]
puts $channel [format "%-6s %-16s %6s  %s  %s" chain domain length first last]
puts $channel [join $report "\n"]
puts $channel ""
puts $channel [format "core and rx spread, (longest - shortest) / longest: %.1f%% (limit %.0f%%)" [expr {100 * $spread}] [expr {100 * $balance_limit}]]
puts $channel [format "core and rx largest deviation from their mean length %.1f: %.1f%%" $mean [expr {100 * $deviation}]]
puts $channel "scan flops [llength $scan_flops], first synchronizer stages [dict size $first_stage], clock gates on scan_en $gates"
close $channel

puts "scan_stitch: [llength $chains] chains, [llength $scan_flops] flops, spread [format %.1f [expr {100 * $spread}]]%, report $report_file"
if {[llength $chains] != $chain_count} {
  error "scan_stitch: [llength $chains] chains built, $chain_count wanted"
}
if {$spread > $balance_limit} {
  puts "scan_stitch: WARNING core and rx chains differ by [format %.1f [expr {100 * $spread}]]%, over the limit"
}
