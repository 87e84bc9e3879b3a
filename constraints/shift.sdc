# ============================================================================
# shift.sdc    Scan shift mode, both clocks at 25 MHz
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
set core_period 40.0
set io_period   40.0
source $constraints_dir/clocks.sdc

# ----------------------------------------------------------------------------
# Test pins
# ----------------------------------------------------------------------------
# Shift runs with test_mode and scan_en high, so every flop sees rst_n directly,
# every clock gate is open and every scan flop takes its scan input.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Board ports, scan ports and crossings
# ----------------------------------------------------------------------------
source $constraints_dir/board.sdc
source $constraints_dir/scan.sdc
source $constraints_dir/crossings.sdc
