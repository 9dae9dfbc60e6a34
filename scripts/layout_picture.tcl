# ============================================================================
# layout_picture.tcl
# Small layout picture of a placed or routed database
# ============================================================================

foreach name {FSYNC_PICTURE_DB FSYNC_PICTURE_PNG} {
  if {![info exists ::env($name)] || ![file exists [file dirname $::env($name)]]} {
    puts "FAIL: $name is missing"
    exit 1
  }
}
read_db $::env(FSYNC_PICTURE_DB)

# supply straps hide the cells, so only signals and cells are drawn
save_image -width 640 \
  -display_option {{Nets/Power} false} \
  -display_option {{Nets/Ground} false} \
  $::env(FSYNC_PICTURE_PNG)
