# ============================================================================
# floorplan_bad_chain_domain.tcl
# First flop of an rx chain moved onto the core clock
# ============================================================================

# expected: balanced chains of core_clock

set block [ord::get_db_block]
set net   [[$block findBTerm "scan_in\[14\]"] getNet]
set flop  ""
for {set step 0} {$step < 8 && $flop eq ""} {incr step} {
  set next ""
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[[$iterm getMTerm] getName] eq "SI"} {
      set flop [$iterm getInst]
    } else {
      set next [[$iterm getInst] getFirstOutput]
    }
  }
  if {$flop eq "" && $next ne ""} {
    set net [$next getNet]
  }
}
set clock [$flop findITerm CLK]
$clock disconnect
$clock connect [$block findNet core_clock]
