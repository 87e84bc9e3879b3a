# ============================================================================
# check_macros.tcl    Macro legality after macro placement
# ============================================================================

set block      [ord::get_db_block]
set core       [$block getCoreArea]
set grid       [[ord::get_db_tech] getManufacturingGrid]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# The SRAM supply pins run upright on Metal4 and cross the Metal5 straps only
# in these orientations.
set legal_orientations {R0 MX MY R180}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] == 0} {
  utl::error FLW 1003 "No macros in the design"
}

# ----------------------------------------------------------------------------
# Each macro on its own
# ----------------------------------------------------------------------------
set problems {}
foreach inst $macros {
  set name [$inst getName]
  set box  [$inst getBBox]
  lassign [$inst getLocation] x y

  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend problems "$name is [$inst getPlacementStatus], not fixed"
  }
  if {[$inst getOrient] ni $legal_orientations} {
    lappend problems "$name in [$inst getOrient]"
  }
  if {$x % $grid != 0 || $y % $grid != 0} {
    lappend problems "$name at ($x, $y) off the manufacturing grid"
  }
  if {([$box yMin] - [$core yMin]) % $row_height != 0} {
    lappend problems "$name bottom edge off the row grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "$name outside the core"
  }
}

# ----------------------------------------------------------------------------
# Overlaps
# ----------------------------------------------------------------------------
for {set i 0} {$i < [llength $macros]} {incr i} {
  set box [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set other [[lindex $macros $j] getBBox]
    if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] &&
        [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
      lappend problems "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}

if {[llength $problems] > 0} {
  utl::error FLW 1004 "Illegal macro placement: [join $problems {; }]"
}
utl::info FLW 1005 "[llength $macros] macros fixed, on the grid, inside the core and apart"
