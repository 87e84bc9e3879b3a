# ============================================================================
# pdn_pad_taps.tcl    Ring taps to the north and south pads, supply checks
# ============================================================================

# pdngen taps the east and west pads on its own. On the north and south rows it
# tries TopMetal2 into the pad's obstruction and gives up, which would leave
# the five core pairs feeding the ring only through the pad ring's bus. Each
# core supply pad there gets a TopMetal1 tap from the ring segment of its net
# to the pad's bus. A VDD tap climbs to TopMetal2 at the pad edge, because the
# pad's VSS bus lies between the edge and its VDD bus on TopMetal1.

set block    [ord::get_db_block]
set tech     [ord::get_db_tech]
set dbu      [$block getDbUnitsPerMicron]
set metal_1  [$tech findLayer TopMetal1]
set metal_2  [$tech findLayer TopMetal2]
set via_rule [$tech findViaGenerateRule viagen67]
set core     [$block getCoreArea]

# Bus depths from the pad's outer edge (um), from the pad LEF. The VDD bus has
# TopMetal2 only between 7.5 and 72.5 um across the pad.
set vss_bus_start  160.0
set vdd_bus_center 149.0
set tap_width       30.0
set clearance        3.0

proc um {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# One via array for each overlap size
proc top_via {width height} {
  set block [ord::get_db_block]
  set name  "pad_tap_via_${width}_${height}"
  set via   [$block findVia $name]
  if {$via ne "NULL"} {
    return $via
  }
  set tech   [ord::get_db_tech]
  set params [odb::dbViaParams]
  $params setBottomLayer [$tech findLayer TopMetal1]
  $params setCutLayer    [$tech findLayer TopVia2]
  $params setTopLayer    [$tech findLayer TopMetal2]
  $params setXCutSize    900
  $params setYCutSize    900
  $params setXCutSpacing 1960
  $params setYCutSpacing 1960
  $params setXBottomEnclosure 500
  $params setYBottomEnclosure 500
  $params setXTopEnclosure    550
  $params setYTopEnclosure    550
  $params setNumCutCols [expr {max(1, int(($width  - 1100 + 1960) / 2860))}]
  $params setNumCutRows [expr {max(1, int(($height - 1100 + 1960) / 2860))}]
  set via [odb::dbVia_create $block $name]
  $via setViaGenerateRule [[ord::get_db_tech] findViaGenerateRule viagen67]
  $via setViaParams $params
  return $via
}

proc add_via {swire x0 y0 x1 y1} {
  set via [top_via [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
  odb::dbSBox_create $swire $via [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] STRIPE
}

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
set tap_count 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "sg13g2_IOPadVdd"} {
    set net [$block findNet VDD]
  } elseif {$master eq "sg13g2_IOPadVss"} {
    set net [$block findNet VSS]
  } else {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMin] >= [$core yMax]} {
    set side north
  } elseif {[$box yMax] <= [$core yMin]} {
    set side south
  } else {
    continue
  }

  # Depth into the pad, turned into a die y coordinate
  if {$side eq "north"} {
    set outer [$box yMax]
    set sign -1
  } else {
    set outer [$box yMin]
    set sign 1
  }
  set pad_edge [expr {$outer + $sign * [$box getDY]}]

  # Ring segment of the net on this side: the TopMetal2 wire nearest the pad
  # among those running the width of the core
  set ring ""
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getTechLayer] ne $metal_2} {
        continue
      }
      if {[$wire getDX] < [$core dx] || [$wire yMin] < [$core yMin] && [$wire yMax] > [$core yMax]} {
        continue
      }
      set on_side [expr {$side eq "north" ? [$wire yMin] >= [$core yMax] : [$wire yMax] <= [$core yMin]}]
      if {$on_side} {
        set ring $wire
      }
    }
  }
  if {$ring eq ""} {
    utl::error FLW 931 "No [$net getName] ring segment on the $side side for [$inst getName]"
  }
  set ring_near [expr {$side eq "north" ? [$ring yMin] : [$ring yMax]}]

  # Tap span across the core-facing band of the pad
  if {[$net getName] eq "VSS"} {
    set tap_end [expr {$outer + $sign * [um [expr {$vss_bus_start + 2.0}]]}]
  } else {
    set tap_end [expr {$pad_edge + $sign * [um 1.0]}]
  }
  set y0 [expr {min($ring_near, $tap_end)}]
  set y1 [expr {max($ring_near, $tap_end)}]

  # Free x interval under the pad, clear of other TopMetal1 shapes in the band
  set free [list [list [expr {[$box xMin] + [um 8.0]}] [expr {[$box xMax] - [um 8.0]}]]]
  foreach other [$block getNets] {
    if {![$other isSpecial]} {
      continue
    }
    foreach swire [$other getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [$wire getTechLayer] ne $metal_1} {
          continue
        }
        if {[$wire yMax] < $y0 || [$wire yMin] > $y1} {
          continue
        }
        set lo [expr {[$wire xMin] - [um $clearance]}]
        set hi [expr {[$wire xMax] + [um $clearance]}]
        set next {}
        foreach span $free {
          lassign $span a b
          if {$hi <= $a || $lo >= $b} {
            lappend next $span
            continue
          }
          if {$lo > $a} { lappend next [list $a $lo] }
          if {$hi < $b} { lappend next [list $hi $b] }
        }
        set free $next
      }
    }
  }
  set best {0 0}
  foreach span $free {
    if {[lindex $span 1] - [lindex $span 0] > [lindex $best 1] - [lindex $best 0]} {
      set best $span
    }
  }
  set width [expr {min([lindex $best 1] - [lindex $best 0], [um $tap_width])}]
  if {$width < [um 10.0]} {
    utl::error FLW 932 "No room for a ring tap at [$inst getName]"
  }
  set x0 [expr {([lindex $best 0] + [lindex $best 1] - $width) / 2}]
  set x1 [expr {$x0 + $width}]
  set x0 [expr {$x0 / 10 * 10}]
  set x1 [expr {$x1 / 10 * 10}]

  # TopMetal1 tap and its vias to the ring
  set swire [odb::dbSWire_create $net ROUTED]
  odb::dbSBox_create $swire $metal_1 $x0 $y0 $x1 $y1 STRIPE
  add_via $swire $x0 [$ring yMin] $x1 [$ring yMax]

  # VDD: TopMetal2 from the pad edge to the pad's VDD bus
  if {[$net getName] eq "VDD"} {
    set step_near [expr {$tap_end + $sign * [um 6.0]}]
    set bus       [expr {$outer + $sign * [um $vdd_bus_center]}]
    odb::dbSBox_create $swire $metal_2 $x0 [expr {min($step_near, $bus)}] $x1 [expr {max($step_near, $bus)}] STRIPE
    add_via $swire $x0 [expr {min($step_near, $tap_end)}] $x1 [expr {max($step_near, $tap_end)}]
  }
  incr tap_count
}
utl::info FLW 933 "Ring taps to $tap_count north and south core supply pads"

# ----------------------------------------------------------------------------
# Supply checks
# ----------------------------------------------------------------------------
# Every supply pin of every cell, pad and macro must be on a net. A pin that
# no global connection matches stays open without a message.
set open_pins {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $open_pins] > 0} {
  utl::error FLW 934 "[llength $open_pins] supply pins on no net: [join [lrange $open_pins 0 9] {, }]"
}

# Every core supply shape must reach the grid. Cells are not placed yet, so
# only the grid itself is checked here.
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
