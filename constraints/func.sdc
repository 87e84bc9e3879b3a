# ============================================================================
# func.sdc    Functional mode, core 137 MHz and I/O 50 MHz
# ============================================================================

set constraints_dir [file dirname [file normalize [info script]]]

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
set core_period 7.299
set io_period   20.0
source $constraints_dir/clocks.sdc

# ----------------------------------------------------------------------------
# Test pins
# ----------------------------------------------------------------------------
# Operation holds test_mode and scan_en low, so the reset synchronizers and the
# clock gates work and every flop captures its functional input.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Scan data is ignored while scan_en is low, but the scan input of a scan flop has
# no enable condition in the library. Hold the chain inputs low so that they start
# no path into the first flop of each chain.
set_case_analysis 0 [get_ports {scan_in[*]}]

# ----------------------------------------------------------------------------
# Board ports and crossings
# ----------------------------------------------------------------------------
source $constraints_dir/board.sdc
source $constraints_dir/crossings.sdc
