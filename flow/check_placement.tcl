# ============================================================================
# check_placement.tcl    Constraints and supplies of the placed design
# ============================================================================

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Unconstrained endpoints and unclocked registers
# ----------------------------------------------------------------------------
# The scan chains and their output gates exist from global placement on, so
# the check made before the floorplan is made again.
if {![check_setup -verbose -unconstrained_endpoints -no_clock]} {
  utl::error FLW 1006 "Unconstrained endpoints or unclocked registers, listed above"
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
set open_pins {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $open_pins] > 0} {
  utl::error FLW 1007 "[llength $open_pins] supply pins on no net: [join [lrange $open_pins 0 9] {, }]"
}

# Every placed cell must now sit on the rails of its net
foreach net {VDD VSS} {
  check_power_grid -net $net
}
