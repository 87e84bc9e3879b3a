# ============================================================================
# cts_sram_clocks.tcl    SRAM clock pins off their nets before CTS
# ============================================================================

# The tree builder gives macro clock pins a tree of their own and balances it
# only coarsely against the registers. Each SRAM clock pin is taken off its
# net here, and post_cts.tcl joins it to a leaf of the register tree, so that
# the SRAMs are clocked with their flops.
set ::sram_clock_pins {}

foreach cell [get_cells *] {
  if {![[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
    continue
  }
  foreach pin [get_pins -of_objects $cell] {
    set clocks [get_property $pin clocks]
    if {![get_property $pin is_clock] || [llength $clocks] != 1} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    lappend ::sram_clock_pins [list $iterm [[$iterm getNet] getName] [get_name $clocks]]
    $iterm disconnect
  }
}

if {[llength $::sram_clock_pins] == 0} {
  utl::error FLW 941 "No SRAM clock pin found"
}
utl::info FLW 942 "[llength $::sram_clock_pins] SRAM clock pins taken off the clock nets"

source [file join [file dirname [info script]] cts_channel_trees.tcl]
