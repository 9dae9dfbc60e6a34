# ============================================================================
# leaf_balance.tcl
# Threshold twins for early core leaves, a what-if report
# ============================================================================

# The tree builder balances the inputs of the leaf drivers, not their
# registers, so the smallest leaves near the root clock their registers
# earliest. For each core leaf driver whose registers all come more than
# 76 ps before the latest core register (the specification's 80 ps less
# 4 ps), this session tries the LVT twin of its SLVT cell, then the RVT twin
# while the leaf is still early, and keeps no twin that clocks one of its
# registers within 2 ps of the latest. The twins keep the outline and pins.
# It prints the swaps and the earliest arrival after them and writes the
# list, at SS in func on the given database and SPEF. It changes no file of
# the flow and times no other mode or corner.

foreach name {FSYNC_BALANCE_DB FSYNC_BALANCE_SPEF FSYNC_BALANCE_SDC FSYNC_BALANCE_LIST} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL: setting $name is missing"
    exit 1
  }
}
foreach path [list $::env(FSYNC_BALANCE_DB) $::env(FSYNC_BALANCE_SPEF) $::env(FSYNC_BALANCE_SDC)] {
  if {![file readable $path]} {
    puts "FAIL: missing input $path"
    exit 1
  }
}
foreach library [concat $::env(WC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $library
}
read_db $::env(FSYNC_BALANCE_DB)
read_spef $::env(FSYNC_BALANCE_SPEF)
set ::clock_tree_built 1
read_sdc $::env(FSYNC_BALANCE_SDC)
set db [ord::get_db]
set list_file [open $::env(FSYNC_BALANCE_LIST) w]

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
puts [format "leaf_balance: core registers from %.1f to %.1f ps at SS in func, leaves below %.1f ps slowed" \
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
    puts $list_file "[$driver getName] $kept"
    incr slowed
    set arrivals [leaf_arrivals $pins]
    puts [format "leaf_balance: leaf %s %s -> %s, registers %.1f to %.1f ps" [$driver getName] $name $kept \
      [lindex $arrivals 0] [lindex $arrivals end]]
  }
}
set earliest 1e9
dict for {driver pins} $leaves {
  set earliest [expr {min($earliest, [lindex [leaf_arrivals $pins] 0])}]
}
puts [format "leaf_balance: %d early leaves slowed, core registers from %.1f ps at SS in func" $slowed $earliest]

close $list_file
