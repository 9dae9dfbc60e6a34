# ============================================================================
# xcheck_bad_refused_write.tcl
# Refused-write error bit held set
# ============================================================================

# expected: xcheck.configuration misses: ERROR read

set block [ord::get_db_block]
set tie   [odb::dbInst_create $block [[ord::get_db] findMaster TIEHIx1_ASAP7_75t_L] spoil_tie]
set high  [odb::dbNet_create $block spoil_high]
[$tie findITerm H] connect $high

set flop {}
foreach inst [$block getInsts] {
  if {[regexp {^u_regs\.error_bits\\?\[0\\?\]} [$inst getName]]} {
    set flop $inst
  }
}
if {$flop eq ""} {
  error "no flop of ERROR bit 0"
}
set data [$flop findITerm D]
$data disconnect
$data connect $high
