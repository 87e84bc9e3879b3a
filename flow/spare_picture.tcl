# ============================================================================
# spare_picture.tcl    Layout picture of the routed chip with the spare groups
# ============================================================================

read_db $::env(PICTURE_ODB)

# The signal routing on Metal2 stays visible, and the spare cells
# are highlighted, so that each group (about 20 um across, eight pixels at
# 2.5 um a pixel) shows over the routing. The supply nets, the upper layers
# and the outlines of the other cells are hidden so that the groups stand out.
gui::show {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  foreach layer {Metal1 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
    gui::set_display_controls "Layers/$layer" visible false
  }
  gui::set_display_controls "Instances/StdCells/*" visible false
  gui::set_display_controls "Instances/Macro" visible true
  gui::set_display_controls "Instances/Pads/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  select -type Inst -name {spare_*} -highlight 0
  save_image -resolution 2.5 $::env(PICTURE)
} false
