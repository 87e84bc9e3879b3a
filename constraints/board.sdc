# ============================================================================
# board.sdc    Board drivers, loads and pin timing of ports
# ============================================================================

# Port delays count from the clock edge at its own pad (pin timing), so the
# clock insertion from the pad to the port registers is part of every budget.
set input_late   12.0
set input_hold   2.0
set output_valid 12.0

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# ----------------------------------------------------------------------------
# Input bus (io_clk)
# ----------------------------------------------------------------------------
set hit_inputs [get_ports {hit_data[*] hit_type[*] hit_valid}]
set_input_delay  -clock io_clk -max $input_late $hit_inputs
set_input_delay  -clock io_clk -min $input_hold $hit_inputs

set_output_delay -clock io_clk -max [expr {$io_period - $output_valid}] [get_ports hit_ready]
set_output_delay -clock io_clk -min 0.0                                [get_ports hit_ready]

# ----------------------------------------------------------------------------
# Output bus (io_clk)
# ----------------------------------------------------------------------------
set peak_outputs [get_ports {peak_data[*] peak_valid}]
set_output_delay -clock io_clk -max [expr {$io_period - $output_valid}] $peak_outputs
set_output_delay -clock io_clk -min 0.0                                $peak_outputs

set_input_delay  -clock io_clk -max $input_late [get_ports peak_ready]
set_input_delay  -clock io_clk -min $input_hold [get_ports peak_ready]

# ----------------------------------------------------------------------------
# Status (io_clk)
# ----------------------------------------------------------------------------
set_output_delay -clock io_clk -max [expr {$io_period - $output_valid}] [get_ports status]
set_output_delay -clock io_clk -min 0.0                                [get_ports status]
