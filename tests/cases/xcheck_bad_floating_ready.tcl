# ============================================================================
# xcheck_bad_floating_ready.tcl
# Flop behind rx_tready left without data
# ============================================================================

# expected: xcheck.rx_tready misses: unknown at

set block [ord::get_db_block]

# Walk back from rx_tready through buffers and inverters to its flop.
set net [[$block findBTerm rx_tready] getNet]
while 1 {
  set driver {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {[regexp {^(DFF|SDF)} [[$driver getMaster] getName]]} {
    break
  }
  set net [[$driver findITerm A] getNet]
}

set data [$driver findITerm D]
$data disconnect
$data connect [odb::dbNet_create $block spoil_floating]
