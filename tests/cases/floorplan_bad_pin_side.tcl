# ============================================================================
# floorplan_bad_pin_side.tcl
# Ingress valid pin moved to the south edge
# ============================================================================

# expected: port rx_tvalid is on the south side

set block [ord::get_db_block]
set die   [$block getDieArea]
set bpin  [lindex [[$block findBTerm rx_tvalid] getBPins] 0]
set box   [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set width [$box getDX]
set depth [$box getDY]
set x     [expr {([$die xMin] + [$die xMax]) / 2}]
odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer $x [$die yMin] [expr {$x + $width}] [expr {[$die yMin] + $depth}]
