# ============================================================================
# global_place_post.tcl
# Scan stitch and OCC placement after global placement
# ============================================================================

# Chains are ordered by the global placement, ahead of legalization.
source $::env(FSYNC_SCAN_STITCH_TCL)
global_connect

# ============================================================================
# OCCs at their clock pins
# ============================================================================

# Global placement pulls each OCC towards its many loads, far from its clock
# port, and a fence around it made the placer diverge. Its cells are moved
# here to a point 3 um inside the core from the port, and the legalizer
# spreads them around it.
set block [ord::get_db_block]
set core  [$block getCoreArea]
set inset [ord::microns_to_dbu 3.0]

foreach {occ port} {u_occ_a core_clk u_occ_b rx_clk} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "global_place_post: port $port not found"
  }
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set x [expr {max([$core xMin] + $inset, min([$core xMax] - $inset, $x))}]
  set y [expr {max([$core yMin] + $inset, min([$core yMax] - $inset, $y))}]

  set moved 0
  foreach inst [$block getInsts] {
    if {![string match "$occ.*" [$inst getName]]} {
      continue
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr moved
  }
  if {$moved == 0} {
    error "global_place_post: no cell of $occ found"
  }
  puts "global_place_post: $moved cells of $occ moved to\
        ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y]) um beside $port"
}
