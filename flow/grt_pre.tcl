# ============================================================================
# grt_pre.tcl
# Routing layers and test input buffering
# ============================================================================

# Layer range and adjustment of the platform, which the stock floorplan step
# stores in the database and the own floorplan stage does not.
source $::env(FASTROUTE_TCL)

# The stock step sets the cell list only after this hook, and without it the
# repairs below would take RVT and SLVT buffers.
set_dont_use $::env(DONT_USE_CELLS)

# ============================================================================
# Test inputs
# ============================================================================

# The functional SDC holds the test inputs by case analysis, so no repair
# has buffered their nets, and scan_en alone has 18,600 SE pins. The case is
# lifted for one repair_design, which then buffers them by slew. Their port
# buffers come from the tree stage. The margins leave room for the routed
# wires, which are longer than the placement estimate.
set block [ord::get_db_block]
set test_ports [get_ports {test_mode scan_en scan_clk scan_in*}]
set test_names [lmap port $test_ports {get_full_name $port}]

estimate_parasitics -placement
unset_case_analysis $test_ports
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 $test_ports

detailed_placement
global_connect

# ============================================================================
# Report
# ============================================================================

foreach name $test_names {
  set loads {}
  foreach iterm [[[$block findBTerm $name] getNet] getITerms] {
    lappend loads [[[$iterm getInst] getMaster] getName]
  }
  puts "grt_pre: $name drives [llength $loads] pins ([lsort -unique $loads])"
}
