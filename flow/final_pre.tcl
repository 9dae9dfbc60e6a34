# ============================================================================
# final_pre.tcl
# Upper grid resistance and supply pins of held cells
# ============================================================================

# The platform gives M8 and M9 no resistance, which stops the drop analysis
# of the final report (PSM-0021). These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0

# ============================================================================
# Supply pins of held cells
# ============================================================================

# global_connect skips every cell marked dont-touch, which left the scan_clk
# buffers of the tree stage without supply nets. The mark is lifted for the
# connection and set again afterwards.
set block [ord::get_db_block]
set held {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend held $inst
  }
}
global_connect
foreach inst $held {
  $inst setDoNotTouch 1
}
puts "final_pre: supply pins of [llength $held] held cells connected"
