# ============================================================================
# occ_bad_gate_open.tcl
# OCC A clock gate held open by its test enable
# ============================================================================

# expected: occ_sim.occ_a_capture misses

set block [ord::get_db_block]
set gate  [$block findInst u_occ_a.u_gate.u_icg]
set tie   [odb::dbInst_create $block [[ord::get_db] findMaster TIEHIx1_ASAP7_75t_L] spoil_tie]
$tie setLocation {*}[$gate getLocation]
$tie setPlacementStatus PLACED

set high [odb::dbNet_create $block spoil_high]
[$tie findITerm H] connect $high
set test_enable [$gate findITerm SE]
$test_enable disconnect
$test_enable connect $high
