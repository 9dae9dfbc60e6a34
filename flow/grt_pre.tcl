# ============================================================================
# grt_pre.tcl
# Routing layers and scan enable buffering
# ============================================================================

# Layer range and adjustment of the platform, which the stock floorplan step
# stores in the database and the own floorplan stage does not.
source $::env(FASTROUTE_TCL)

# ============================================================================
# Scan enable
# ============================================================================

# The functional SDC holds scan_en low by case analysis, so no repair has
# buffered it, and its 18,600 SE pins hang on the port net. The case is
# lifted for one repair_design, which then builds its buffer tree by slew.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

detailed_placement
global_connect
set fanout [llength [[[ord::get_db_block] findNet scan_en] getITerms]]
puts "grt_pre: scan_en port net drives $fanout pins after buffering"
