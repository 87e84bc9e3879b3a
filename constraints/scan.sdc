# ============================================================================
# scan.sdc    Scan chain ports at the shift clocks
# ============================================================================

# The scan ports carry data only in shift, at 40 ns. Where the clocks are timed
# at another period (the flow times them at the func periods), each input delay
# moves by the difference, so that every scan port keeps the slack it has in
# shift. An output delay of period less valid time keeps it unchanged.
set shift_period 40.0

# ----------------------------------------------------------------------------
# Chains 0 to 2 (core_clk)
# ----------------------------------------------------------------------------
set core_scan_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set core_scan_late    [expr {$input_late - $shift_period + $core_period}]
set_input_delay  -clock core_clk -max $core_scan_late $core_scan_inputs
set_input_delay  -clock core_clk -min $input_hold     $core_scan_inputs
set_output_delay -clock core_clk -max [expr {$core_period - $output_valid}] $core_scan_outputs
set_output_delay -clock core_clk -min 0.0                                  $core_scan_outputs

# ----------------------------------------------------------------------------
# Chain 3 (io_clk)
# ----------------------------------------------------------------------------
set io_scan_late [expr {$input_late - $shift_period + $io_period}]
set_input_delay  -clock io_clk -max $io_scan_late [get_ports {scan_in[3]}]
set_input_delay  -clock io_clk -min $input_hold   [get_ports {scan_in[3]}]
set_output_delay -clock io_clk -max [expr {$io_period - $output_valid}] [get_ports {scan_out[3]}]
set_output_delay -clock io_clk -min 0.0                                [get_ports {scan_out[3]}]
