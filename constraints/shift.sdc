# ============================================================================
# shift.sdc    Scan shift mode, both clocks at 25 MHz
# ============================================================================

set constraints_dir [file dirname [file normalize [info script]]]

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

# rst_n reaches every flop's asynchronous reset through the bypass in test mode.
# It is held high from before the first shift edge to after the last, so it is
# a constant here, and recovery and removal through the bypass are not timed.
set_case_analysis 1 [get_ports rst_n]

# ----------------------------------------------------------------------------
# Board ports, scan ports and crossings
# ----------------------------------------------------------------------------
source $constraints_dir/board.sdc
source $constraints_dir/scan.sdc
source $constraints_dir/crossings.sdc
