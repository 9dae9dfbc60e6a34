# ============================================================================
# floorplan_bad_macro_orient.tcl
# Index macro turned to R0, pins facing west
# ============================================================================

# expected: is R0, not R180

foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_2048x39"} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    break
  }
}
