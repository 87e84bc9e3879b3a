# ============================================================================
# sram_diodes.tcl    Antenna diodes beside the SRAM inputs
# ============================================================================

# The SRAM abstract carries no gate area, so neither the router's antenna
# repair nor the antenna check sees the gates behind its input pins, and the
# kit's deck without its diode credit found four of them over the ratio on
# run 9. Every SRAM input that logic drives gets a diode at the pin, just
# outside the macro edge that carries it. Pins driven by tie cells have short
# nets and keep none.
set block       [ord::get_db_block]
set dbu         [$block getDbUnitsPerMicron]
set diode_cell  [[ord::get_db] findMaster sg13g2_antennanp]
set clearance   [expr {4 * $dbu}]

set diodes 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set box [$macro getBBox]
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || ![$iterm isInputSignal 0]} {
      continue
    }
    set driver ""
    set guarded 0
    foreach other [$net getITerms] {
      set master [[$other getInst] getMaster]
      if {[$other isOutputSignal 0]} {
        set driver [$master getName]
      } elseif {$master eq $diode_cell} {
        set guarded 1
      }
    }
    if {$guarded || $driver eq "" || [string match sg13g2_tie* $driver]} {
      continue
    }

    lassign [$iterm getAvgXY] found x y
    if {$y - [$box yMin] < [$box yMax] - $y} {
      set y [expr {[$box yMin] - $clearance}]
    } else {
      set y [expr {[$box yMax] + $clearance}]
    }
    set diode [odb::dbInst_create $block $diode_cell "sram_diode_[incr diodes]"]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
  }
}
utl::info FLW 970 "$diodes antenna diodes at SRAM inputs"

if {$diodes > 0} {
  detailed_placement
  global_connect
  check_placement
}
