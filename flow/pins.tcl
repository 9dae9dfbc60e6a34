# ============================================================================
# pins.tcl
# Port placement by side, in bus order
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set die   [$block getDieArea]
set core  [$block getCoreArea]

set die_top     [expr {double([$die yMax]) / $dbu}]
set core_left   [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right  [expr {double([$core xMax]) / $dbu}]
set core_top    [expr {double([$core yMax]) / $dbu}]
set keepout_height [lindex $::env(FSYNC_KEEPOUT) 1]
set keepout_bottom [expr {($die_top - $keepout_height) / 2.0}]

proc ports_matching {args} {
  set names {}
  foreach pattern $args {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]] && [$bterm getSigType] eq "SIGNAL"} {
        lappend found [$bterm getName]
      }
    }
    lappend names {*}[lsort -dictionary $found]
  }
  return $names
}

# Pins are spread evenly over one stretch of a side, in the order given.
# Vertical layers serve north and south, horizontal ones east and west.
proc spread_pins {names side from to} {
  set die      [[ord::get_db_block] getDieArea]
  set dbu      [[ord::get_db_block] getDefUnits]
  set right    [expr {double([$die xMax]) / $dbu}]
  set top      [expr {double([$die yMax]) / $dbu}]
  set step     [expr {($to - $from) / [llength $names]}]
  set position [expr {$from + $step / 2.0}]
  foreach name $names {
    switch $side {
      north {place_pin -pin_name $name -layer M5 -location [list $position $top] -pin_size {0.024 0.24} -force_to_die_boundary}
      south {place_pin -pin_name $name -layer M5 -location [list $position 0]    -pin_size {0.024 0.24} -force_to_die_boundary}
      east  {place_pin -pin_name $name -layer M4 -location [list $right $position] -pin_size {0.24 0.024} -force_to_die_boundary}
      west  {place_pin -pin_name $name -layer M4 -location [list 0 $position]      -pin_size {0.24 0.024} -force_to_die_boundary}
    }
    set position [expr {$position + $step}]
  }
}

# ---------------------------------------------------------------- north
# Ingress east of the index band, with rx_clk in the middle for OCC B.
set band_east 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_2048x39"} {
    if {![$inst isPlaced]} {
      error "pins: the index macros must be placed first"
    }
    set band_east [expr {max($band_east, double([[$inst getBBox] xMax]) / $dbu)}]
  }
}
set ingress_low  [ports_matching rx_tdata* rx_tkeep*]
set ingress_high [ports_matching rx_tvalid rx_tready rx_tlast rx_tdest* rx_tuser*]
set half         [expr {[llength $ingress_low] / 2}]
set ingress [concat [lrange $ingress_low 0 [expr {$half - 1}]] \
  [ports_matching rx_clk rx_rst_n] $ingress_high [lrange $ingress_low $half end]]
spread_pins $ingress north [expr {$band_east + 7.0}] [expr {$core_right - 2.0}]

# ---------------------------------------------------------------- south
# Memory writes under the index band, reads under the read buffer.
set memory_write [ports_matching mem_aw* mem_w* mem_b*]
set memory_read  [ports_matching mem_ar* mem_r*]
spread_pins $memory_write south [expr {$core_left + 2.0}] $band_east
spread_pins $memory_read  south $band_east [expr {$core_right - 2.0}]

# ---------------------------------------------------------------- east
# Egress beside the read buffer, then station time and the register port.
set east [concat \
  [ports_matching tx_t*] \
  [ports_matching ref_clk ref_rst_n st_time*] \
  [ports_matching cfg_clk cfg_rst_n reg_*]]
spread_pins $east east [expr {$core_bottom + 2.0}] [expr {$core_top - 2.0}]

# ---------------------------------------------------------------- west
# core_clk stands just south of the keep-out and scan_clk beside it, so both
# paths into OCC A have the same length.
place_pin -pin_name core_clk -layer M4 -location [list 0 [expr {$keepout_bottom - 1.0}]] \
  -pin_size {0.24 0.024} -force_to_die_boundary
place_pin -pin_name scan_clk -layer M4 -location [list 0 [expr {$keepout_bottom - 2.0}]] \
  -pin_size {0.24 0.024} -force_to_die_boundary

set test [ports_matching core_rst_n test_mode scan_en scan_in* scan_out*]
spread_pins [lreverse $test] west [expr {$core_bottom + 2.0}] [expr {$keepout_bottom - 4.0}]

# ---------------------------------------------------------------- check
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] ne "FIRM"} {
    error "pins: port [$bterm getName] has no side"
  }
}

