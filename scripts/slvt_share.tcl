# ============================================================================
# slvt_share.tcl
# Share of SLVT cells in a placed or routed design
# ============================================================================

set share_limit 35.0

proc stop {message} {
  puts "FAIL: $message"
  exit 1
}

foreach name {FSYNC_SLVT_DB FSYNC_SLVT_STAGE FSYNC_SLVT_RESULT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "setting $name is missing"
  }
}
if {![file readable $::env(FSYNC_SLVT_DB)]} {
  stop "missing input $::env(FSYNC_SLVT_DB)"
}

read_db $::env(FSYNC_SLVT_DB)

# a deliberately spoiled copy, for the self-test
if {[info exists ::env(FSYNC_CHECK_SPOIL)] && $::env(FSYNC_CHECK_SPOIL) ne ""} {
  source $::env(FSYNC_CHECK_SPOIL)
}

# ============================================================================
# Count
# ============================================================================

# Cells are the standard cells with a function. Taps, fillers and decaps are
# physical only, and macros are not standard cells.
set counts [dict create L 0 R 0 SL 0]
set total 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set cell   [$master getName]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $cell]} {
    continue
  }
  if {![regexp {_ASAP7_75t_(L|R|SL)$} $cell -> flavor]} {
    stop "cell $cell of [$inst getName] has no threshold flavor"
  }
  dict incr counts $flavor
  incr total
}
if {$total == 0} {
  stop "the design holds no standard cell"
}

set share [expr {100.0 * [dict get $counts SL] / $total}]
puts [format "slvt_share: %d cells, LVT %d, RVT %d, SLVT %d, SLVT share %.2f%% (limit %.0f%%)" \
  $total [dict get $counts L] [dict get $counts R] [dict get $counts SL] $share $share_limit]

set result [open $::env(FSYNC_SLVT_RESULT) w]
set verdict [expr {$share <= $share_limit ? "pass" : "miss"}]
puts $result [format "ITEM slvt_share.%s %s %.2f%% of %d cells (limit %.0f%%)" \
  $::env(FSYNC_SLVT_STAGE) $verdict $share $total $share_limit]
puts $result END
close $result
