# ============================================================================
# floorplan.tcl
# Outline, rows, tracks and the PLL keep-out
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ---------------------------------------------------------------- outline
# Standard cells and macros of the synthesized netlist fill the given share
# of the core less the keep-out.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set utilization [expr {$::env(FSYNC_UTILIZATION) / 100.0}]
set aspect      $::env(FSYNC_ASPECT)
lassign $::env(FSYNC_KEEPOUT) keepout_depth keepout_height
set core_area [expr {($cell_area + $macro_area) / $utilization + $keepout_depth * $keepout_height}]

foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# The die keeps the exact aspect ratio and the core sits four rows inside it,
# so (aspect * h - 2 * margin) * (h - 2 * margin) = core area is solved for h.
set margin     [expr {4 * $row_height}]
set quad_b     [expr {-2.0 * $margin * ($aspect + 1.0)}]
set quad_c     [expr {4.0 * $margin * $margin - $core_area}]
set die_height [expr {(-$quad_b + sqrt($quad_b * $quad_b - 4.0 * $aspect * $quad_c)) / (2.0 * $aspect)}]

set core_height [expr {ceil(($die_height - 2.0 * $margin) / $row_height) * $row_height}]
set die_height  [expr {$core_height + 2.0 * $margin}]
set die_width   [expr {ceil($aspect * $die_height / $site_width) * $site_width}]
set core_width  [expr {$die_width - 2.0 * $margin}]

puts [format "floorplan: cells %.0f um2, macros %.0f um2, core less keep-out %.0f um2" \
  $cell_area $macro_area [expr {$core_width * $core_height - $keepout_depth * $keepout_height}]]
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um" \
  $die_width $die_height $core_width $core_height]

# The outline was frozen with the RTL. A later netlist still prints its own
# derived outline above, so that a drift from the starting utilization shows.
if {[info exists ::env(FSYNC_DIE_SIZE)] && $::env(FSYNC_DIE_SIZE) ne ""} {
  lassign $::env(FSYNC_DIE_SIZE) die_width die_height
  set core_width  [expr {$die_width - 2.0 * $margin}]
  set core_height [expr {$die_height - 2.0 * $margin}]
  set free_area   [expr {$core_width * $core_height - $keepout_depth * $keepout_height}]
  puts [format "floorplan: frozen die %.3f x %.3f um, core %.3f x %.3f um, utilization %.2f%%" \
    $die_width $die_height $core_width $core_height [expr {100.0 * ($cell_area + $macro_area) / $free_area}]]
}

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]] \
  -site      $::env(PLACE_SITE)

source $::env(MAKE_TRACKS)

# ---------------------------------------------------------------- PLL keep-out
# Cells and every layer up to M7 stay out, and the rows are cut so that no
# rail or filler is drawn there. Only the M8 and M9 straps cross it.
set keepout_bottom [expr {($die_height - $keepout_height) / 2.0}]
set keepout_box [list 0 \
  [expr {round($keepout_bottom * $dbu)}] \
  [expr {round($keepout_depth * $dbu)}] \
  [expr {round(($keepout_bottom + $keepout_height) * $dbu)}]]

odb::dbBlockage_create $block {*}$keepout_box

set tech [ord::get_db_tech]
foreach layer_name {M1 M2 M3 M4 M5 M6 M7} {
  odb::dbObstruction_create $block [$tech findLayer $layer_name] {*}$keepout_box
}

# cut_rows only cuts at macros, so the rows across the keep-out are rebuilt
# from its east edge.
set keepout_east [lindex $keepout_box 2]
foreach row [$block getRows] {
  set row_box [$row getBBox]
  if {[$row_box yMax] <= [lindex $keepout_box 1] || [$row_box yMin] >= [lindex $keepout_box 3]} {
    continue
  }
  set row_name   [$row getName]
  set row_site   [$row getSite]
  set row_orient [$row getOrient]
  set pitch      [$row getSpacing]
  set skipped    [expr {($keepout_east - [$row_box xMin] + $pitch - 1) / $pitch}]
  set sites      [expr {[$row getSiteCount] - $skipped}]
  set origin_x   [expr {[$row_box xMin] + $skipped * $pitch}]
  set origin_y   [$row_box yMin]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $row_name $row_site $origin_x $origin_y $row_orient HORIZONTAL $sites $pitch
}

puts [format "floorplan: keep-out x 0 to %.1f, y %.1f to %.1f um" \
  $keepout_depth $keepout_bottom [expr {$keepout_bottom + $keepout_height}]]
