# ============================================================================
# floorplan_bad_scan_chain.tcl
# Scan input of one chained flop disconnected
# ============================================================================

# expected: ends at

foreach inst [[ord::get_db_block] getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    [$inst findITerm SI] disconnect
    break
  }
}
