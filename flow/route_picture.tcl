# ============================================================================
# route_picture.tcl    Layout picture of the routed chip
# ============================================================================

read_db $::env(PICTURE_ODB)

# Every layer, net and instance as the viewer shows them by default, at 2.5 um
# a pixel (about 1000 pixels for the 2.5 mm die)
gui::show {
  gui::fit
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -resolution 2.5 $::env(PICTURE)
} false
