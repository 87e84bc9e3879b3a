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

# ----------------------------------------------------------------------------
# Board ports, scan ports and crossings
# ----------------------------------------------------------------------------
source $constraints_dir/board.sdc
source $constraints_dir/scan.sdc
source $constraints_dir/crossings.sdc
