# ============================================================================
# clock_bad_late_sink.tcl
# One core flop clocked 60 buffers late
# ============================================================================

# expected: clock_report.core_func_insertion misses: SS [0-9.]+ ps \(limit 350\) at spoil_late_flop/CLK

set block  [ord::get_db_block]
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]

# the first scan flop of the write side, which is behind OCC A
foreach inst [$block getInsts] {
  if {[string match u_writer.* [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
    set flop $inst
    break
  }
}
$flop rename spoil_late_flop

set clock_pin [$flop findITerm CLK]
set net [$clock_pin getNet]
$clock_pin disconnect
for {set index 0} {$index < 60} {incr index} {
  set delay [odb::dbInst_create $block $buffer "spoil_delay_$index"]
  $delay setLocation {*}[$flop getLocation]
  $delay setPlacementStatus PLACED
  [$delay findITerm A] connect $net
  set net [odb::dbNet_create $block "spoil_delay_net_$index"]
  [$delay findITerm Y] connect $net
}
$clock_pin connect $net
