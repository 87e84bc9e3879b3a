# ============================================================================
# crossings.sdc    Bounds between the clocks and on the reset
# ============================================================================

# ----------------------------------------------------------------------------
# core_clk and io_clk
# ----------------------------------------------------------------------------
# The two clocks come from separate pads with no phase relation, and every path
# between them ends in a two-flop synchronizer. Bound only the data delay, below
# one core period, so that the bits of a Gray pointer reach their synchronizer
# within one capture edge of each other.
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks io_clk]   -to [get_clocks core_clk]
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks io_clk]

# Hold between unrelated edges has no meaning on these synchronized paths, and the
# installed timer offers no -datapath_only, so hold is cut on exactly the same paths.
set_false_path -hold -from [get_clocks io_clk]   -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks io_clk]

# ----------------------------------------------------------------------------
# Reset
# ----------------------------------------------------------------------------
# rst_n is asynchronous to both clocks. In operation its release is retimed by
# the reset synchronizer of each domain, so only the delay from the pad to the
# synchronizers is bounded and removal is not timed against either clock. In
# shift it is held high by case analysis (shift.sdc), so these bounds cover no
# path there.
set_max_delay 7.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
