# ============================================================================
# scan_bad_short_chain.tcl
# Last flop of chain 3 fed from its scan input
# ============================================================================

# expected: scan_shift.chain3 misses: .* after 1 flops, not

set block [ord::get_db_block]

# Walk back from scan_out[3] through repair buffers to the chain's last flop.
set net [[$block findBTerm "scan_out\[3\]"] getNet]
while 1 {
  set driver {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {[string match SDFH* [[$driver getMaster] getName]]} {
    break
  }
  set net [[$driver findITerm A] getNet]
}

set scan_input [$driver findITerm SI]
$scan_input disconnect
$scan_input connect [[$block findBTerm "scan_in\[3\]"] getNet]
