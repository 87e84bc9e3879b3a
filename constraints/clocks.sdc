# ============================================================================
# clocks.sdc    Core and I/O clocks with uncertainty and derates
# ============================================================================

# ----------------------------------------------------------------------------
# Core clock
# ----------------------------------------------------------------------------
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 0.22 [get_clocks core_clk]
set_clock_uncertainty -hold  0.05 [get_clocks core_clk]

# ----------------------------------------------------------------------------
# I/O clock
# ----------------------------------------------------------------------------
create_clock -name io_clk -period $io_period [get_ports io_clk]
set_clock_uncertainty -setup 0.50 [get_clocks io_clk]
set_clock_uncertainty -hold  0.05 [get_clocks io_clk]

# ----------------------------------------------------------------------------
# Propagation and on-chip variation
# ----------------------------------------------------------------------------
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05
