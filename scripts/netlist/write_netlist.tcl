# ============================================================================
# write_netlist.tcl
# Verilog netlist of a database for simulation
# ============================================================================

foreach name {FSYNC_NETLIST_DB FSYNC_NETLIST_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL: setting $name is missing"
    exit 1
  }
}
if {![file readable $::env(FSYNC_NETLIST_DB)]} {
  puts "FAIL: missing input $::env(FSYNC_NETLIST_DB)"
  exit 1
}

read_db $::env(FSYNC_NETLIST_DB)

# a deliberately spoiled copy, for the self-test
if {[info exists ::env(FSYNC_CHECK_SPOIL)] && $::env(FSYNC_CHECK_SPOIL) ne ""} {
  source $::env(FSYNC_CHECK_SPOIL)
}

write_verilog $::env(FSYNC_NETLIST_OUT)
