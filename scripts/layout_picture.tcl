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

# Cells under a pixel are not drawn, so the picture is taken large and scaled
# down afterwards. Supply straps would hide the cells.
save_image -width 1600 \
  -display_option {{Nets/Power} false} \
  -display_option {{Nets/Ground} false} \
  $::env(FSYNC_PICTURE_PNG)
