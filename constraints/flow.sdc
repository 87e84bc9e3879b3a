# ============================================================================
# flow.sdc    Flow constraints, func periods with the test pins free
# ============================================================================

# The parts lie beside this file. The flow reads a copy of it from its results
# folder, and the parts are then found beside SDC_FILE.
set constraints_dir [file dirname [file normalize [info script]]]
if {![file exists [file join $constraints_dir clocks.sdc]] && [info exists ::env(SDC_FILE)]} {
    set constraints_dir [file dirname [file normalize $::env(SDC_FILE)]]
}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# The func periods bind setup in both modes, so the flow repairs at them.
set core_period 7.299
set io_period   20.0
source $constraints_dir/clocks.sdc

# ----------------------------------------------------------------------------
# Test pins
# ----------------------------------------------------------------------------
# Sign-off times func and shift apart, each with test_mode and scan_en held by
# case analysis. Here both are left free, so that one repair covers both modes.
# The scan enable then gets a buffer tree, the shift paths from each flop to
# the scan input of the next get hold repair, and rst_n is bounded to every
# flop through the reset bypass.

# Both pins are static in either mode. The flow times them as board inputs
# that change at the io_clk edge, which bounds their delay from the pad to one
# I/O period, and to 7 ns into the core domain through the crossing bound, and
# makes the test enables of the clock gates and the scan enables of the flops
# timed endpoints. Hold is cut on exactly these paths, because a static pin has
# none.
set test_pins [get_ports {test_mode scan_en}]
set_input_delay 0.0 -clock io_clk $test_pins
set_false_path -hold -from $test_pins

# ----------------------------------------------------------------------------
# Board ports, scan ports and crossings
# ----------------------------------------------------------------------------
source $constraints_dir/board.sdc
source $constraints_dir/scan.sdc
source $constraints_dir/crossings.sdc
