# ============================================================================
# xcheck_bad_silent_read.tcl
# Read data valid held low inside the block
# ============================================================================

# expected: xcheck.tx_tlast misses: never judged

set block [ord::get_db_block]
set tie   [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L] spoil_tie]
set low   [odb::dbNet_create $block spoil_low]
[$tie findITerm L] connect $low

# Every load of mem_rvalid now sees 0, so no read beat reaches the egress.
foreach iterm [[[$block findBTerm mem_rvalid] getNet] getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm disconnect
    $iterm connect $low
  }
}
