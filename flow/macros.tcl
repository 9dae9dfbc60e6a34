# ============================================================================
# macros.tcl
# Placement of the twelve SRAM macros
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]

set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right  [expr {double([$core xMax]) / $dbu}]
set core_top    [expr {double([$core yMax]) / $dbu}]
lassign $::env(FSYNC_KEEPOUT) keepout_depth keepout_height
set halo 2.0

proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# Every macro is turned R180, so its pins face east. The lower-left corner is
# put on the site grid, and then moved down until the M4 signal pins sit on
# M4 tracks, which keeps every pin reachable without jogs.
proc place_on_grid {inst x y} {
  set block [ord::get_db_block]
  set dbu   [$block getDefUnits]
  set core  [$block getCoreArea]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set x_dbu [expr {[$core xMin] + round(($x * $dbu - [$core xMin]) / $site_width) * $site_width}]
  set y_dbu [expr {round($y * $dbu)}]
  $inst setOrient R180
  $inst setLocation $x_dbu $y_dbu

  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
  set track_origin [lindex [$grid getGridY] 0]
  set track_pitch  [expr {[lindex [$grid getGridY] 1] - $track_origin}]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      set pin_y [expr {([[$iterm getBBox] yMin] + [[$iterm getBBox] yMax]) / 2}]
      set shift [expr {($pin_y - $track_origin) % $track_pitch}]
      $inst setLocation $x_dbu [expr {$y_dbu - $shift}]
      break
    }
  }
  $inst setPlacementStatus FIRM
}

# ---------------------------------------------------------------- slice index
# Four banks side by side against the north edge, east of the keep-out. The
# channel east of each bank holds its pin flops and hold buffers.
set index_x       [expr {$keepout_depth + 2.0}]
set index_channel 7.0
foreach inst [macros_of fakeram7_2048x39] {
  set height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
  set width  [expr {double([[$inst getMaster] getWidth]) / $dbu}]
  place_on_grid $inst $index_x [expr {$core_top - $height}]
  set index_x [expr {$index_x + $width + $index_channel}]
}
set band_east $index_x

# ---------------------------------------------------------------- crossing buffer
# One row under the north pins east of the band, with the ingress registers
# between the macros and the pins.
set xbuf_macros [macros_of fakeregfile_128x64]
set xbuf_top    [expr {$core_top - 30.0}]
set xbuf_width  [expr {double([[[lindex $xbuf_macros 0] getMaster] getWidth]) / $dbu}]
set xbuf_height [expr {double([[[lindex $xbuf_macros 0] getMaster] getHeight]) / $dbu}]
set xbuf_x      [expr {$band_east + 14.0}]
set xbuf_pitch  [expr {($core_right - 14.0 - $xbuf_width - $xbuf_x) / ([llength $xbuf_macros] - 1)}]
foreach inst $xbuf_macros {
  place_on_grid $inst $xbuf_x [expr {$xbuf_top - $xbuf_height}]
  set xbuf_x [expr {$xbuf_x + $xbuf_pitch}]
}

# ---------------------------------------------------------------- read buffer
# Both banks near the south-east corner, above a strip for the memory read
# registers. The east bank leaves room for the egress registers before the
# east pins. The west bank stands against the last index channel, which
# would otherwise be a short row segment of its own.
set rbuf_macros [macros_of fakeram7_256x256]
set rbuf_bottom [expr {$core_bottom + 15.0}]
set rbuf_width  [expr {double([[[lindex $rbuf_macros 0] getMaster] getWidth]) / $dbu}]
place_on_grid [lindex $rbuf_macros 0] $band_east $rbuf_bottom
place_on_grid [lindex $rbuf_macros 1] [expr {$core_right - 20.0 - $rbuf_width}] $rbuf_bottom
set rbuf_top [expr {double([[[lindex $rbuf_macros 0] getBBox] yMax]) / $dbu}]

# ---------------------------------------------------------------- flow context
# Side by side in the middle of the east region, beside the scheduler.
set context_macros [macros_of fakeregfile_32x46]
set context_width  [expr {double([[[lindex $context_macros 0] getMaster] getWidth]) / $dbu}]
set context_height [expr {double([[[lindex $context_macros 0] getMaster] getHeight]) / $dbu}]
set context_x [expr {($band_east + $core_right) / 2.0 - $context_width - 7.0}]
set context_y [expr {($rbuf_top + $xbuf_top - $xbuf_height - $context_height) / 2.0}]
foreach inst $context_macros {
  place_on_grid $inst $context_x $context_y
  set context_x [expr {$context_x + $context_width + 14.0}]
}

# ---------------------------------------------------------------- halos and checks
set halo_dbu [expr {round($halo * $dbu)}]
set keepout_top [expr {round(($core_top + $core_bottom + $keepout_height) / 2.0 * $dbu)}]
set placed {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  odb::dbBox_create $inst $halo_dbu $halo_dbu $halo_dbu $halo_dbu
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macros: [$inst getName] lies outside the core"
  }
  if {[$box xMin] < round($keepout_depth * $dbu) && [$box yMax] > $keepout_top - round($keepout_height * $dbu) && [$box yMin] < $keepout_top} {
    error "macros: [$inst getName] overlaps the keep-out"
  }
  foreach other $placed {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] + 2 * $halo_dbu && [$other_box xMin] < [$box xMax] + 2 * $halo_dbu &&
        [$box yMin] < [$other_box yMax] + 2 * $halo_dbu && [$other_box yMin] < [$box yMax] + 2 * $halo_dbu} {
      error "macros: the halos of [$inst getName] and [$other getName] overlap"
    }
  }
  lappend placed $inst
  puts [format "macros: %-36s %-20s %s (%.3f, %.3f)" [$inst getName] [[$inst getMaster] getName] \
    [$inst getOrient] [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}
