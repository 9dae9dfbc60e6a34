# ============================================================================
# grt_pre.tcl
# Routing layers and test input buffering
# ============================================================================

# Layer range and adjustment of the platform, which the stock floorplan step
# stores in the database and the own floorplan stage does not.
source $::env(FASTROUTE_TCL)

# ============================================================================
# Test inputs
# ============================================================================

# The functional SDC holds the test inputs by case analysis, so no repair has
# buffered them, and scan_en alone has 18,600 SE pins on its port net. The
# case is lifted for one repair_design, which then buffers their nets by slew.
set test_ports [get_ports {test_mode scan_en scan_clk scan_in*}]
estimate_parasitics -placement
unset_case_analysis $test_ports
repair_design
set_case_analysis 0 $test_ports

detailed_placement
global_connect
foreach port $test_ports {
  set name [get_full_name $port]
  set fanout [llength [[[[ord::get_db_block] findBTerm $name] getNet] getITerms]]
  puts "grt_pre: $name drives $fanout pins"
}
