# ============================================================================
# clock_bad_blocked_sink.tcl
# One core flop behind a gate tied closed
# ============================================================================

# expected: spoil_blocked_flop/CLK has no clock arrival in func

set block [ord::get_db_block]
set gate  [odb::dbInst_create $block [[ord::get_db] findMaster AND2x2_ASAP7_75t_L] spoil_gate]
set tie   [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L] spoil_tie]

foreach inst [$block getInsts] {
  if {[string match u_writer.* [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
    set flop $inst
    break
  }
}
$flop rename spoil_blocked_flop

foreach cell [list $gate $tie] {
  $cell setLocation {*}[$flop getLocation]
  $cell setPlacementStatus PLACED
}
set clock_pin [$flop findITerm CLK]
set net [$clock_pin getNet]
$clock_pin disconnect
[$gate findITerm A] connect $net
set low [odb::dbNet_create $block spoil_low]
[$tie findITerm L] connect $low
[$gate findITerm B] connect $low
set gated [odb::dbNet_create $block spoil_gated]
[$gate findITerm Y] connect $gated
$clock_pin connect $gated
