# ============================================================================
# floorplan_bad_keepout_cell.tcl
# One standard cell moved into the PLL keep-out
# ============================================================================

# expected: lies in the keep-out

set block [ord::get_db_block]
set die   [$block getDieArea]
set dbu   [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE"} {
    $inst setLocation [expr {[$die xMin] + 10 * $dbu}] [expr {([$die yMin] + [$die yMax]) / 2}]
    break
  }
}
