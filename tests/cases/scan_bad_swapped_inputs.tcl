# ============================================================================
# scan_bad_swapped_inputs.tcl
# Scan inputs of chains 5 and 6 swapped
# ============================================================================

# expected: scan_shift.chain5 misses: .* follows no chain length

set block [ord::get_db_block]
set net_5 [[$block findBTerm "scan_in\[5\]"] getNet]
set net_6 [[$block findBTerm "scan_in\[6\]"] getNet]

# The loads are moved, not the ports, because a net keeps its port's name
# in the written netlist.
set loads_5 [$net_5 getITerms]
set loads_6 [$net_6 getITerms]
foreach iterm $loads_5 {
  $iterm disconnect
  $iterm connect $net_6
}
foreach iterm $loads_6 {
  $iterm disconnect
  $iterm connect $net_5
}
