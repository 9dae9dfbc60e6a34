# ============================================================================
# eco_apply.tcl
# Threshold swaps of the ECO on the filled database
# ============================================================================

read_db $::env(RESULTS_DIR)/6_1_fill.odb

set db    [ord::get_db]
set block [ord::get_db_block]
set count 0
set list_file [open $::env(RESULTS_DIR)/6_1_eco.swaps]
foreach line [split [read $list_file] "\n"] {
  if {[string trim $line] eq ""} {
    continue
  }
  lassign $line name master_name
  set inst   [$block findInst $name]
  set master [$db findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    puts "eco_apply: cannot swap $name to $master_name"
    exit 1
  }
  $inst swapMaster $master
  incr count
}
close $list_file

puts "eco_apply: $count swaps made"
write_db $::env(RESULTS_DIR)/6_1_eco.odb
