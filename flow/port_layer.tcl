# ============================================================================
# port_layer.tcl    Chip terminals onto the bond pads' Metal5
# ============================================================================

# The pad script puts each terminal on the bond pad's top metal, above the
# signal layers. The bond pad carries the same shape on Metal2 to TopMetal2,
# so the terminal moves down to its Metal5 shape, where no routing meets it.
set block      [ord::get_db_block]
set tech       [ord::get_db_tech]
set pin_layer  [$tech findLayer Metal5]
set top_level  [$pin_layer getRoutingLevel]
set moved      0

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    set boxes {}
    set above 0
    foreach box [$pin getBoxes] {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        set above 1
      }
    }
    if {!$above} {
      continue
    }
    set status [$pin getPlacementStatus]
    odb::dbBPin_destroy $pin
    set pin [odb::dbBPin_create $bterm]
    foreach rect [lsort -unique $boxes] {
      odb::dbBox_create $pin $pin_layer {*}$rect
    }
    $pin setPlacementStatus $status
    incr moved
  }
}
utl::info FLW 960 "$moved terminals moved onto Metal5"
