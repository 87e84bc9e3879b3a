# PLYWOOD-BDD chip, IHP SG13G2: the specification's limits

kind = "block"
kit = "ihp-sg13g2"
cells = 62000                          # ceiling: twice the planned 31,000 cells as placed

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
[[corner]]
name = "typ_1p20V_25C"
role = "typical"
[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

[limits]
ir_drop_pct = 3                        # static drop on each rail

[routing]
top_layer = "Metal5"                   # signals on Metal1 to Metal5
top_supply_layer = "TopMetal2"         # grid on Metal5, TopMetal1 and TopMetal2

[decks]
density = true                         # the chip is filled

[timing]
max_delay_ns = 7.0                     # crossings stay within one core period (7.299 ns)

# Functional mode: core 137 MHz and I/O 50 MHz, asynchronous to each other
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 7.299
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "io_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.5]

# Scan shift at 25 MHz on both clock pads
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "io_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.5]

# Board interface at pin timing: inputs up to 12 ns after the edge, held 2 ns;
# outputs valid within 12 ns into 10 pF (output delay 20 - 12 = 8 ns)
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [2.0, 12.0]
output_ns = [0.0, 8.0]
driver = "sg13g2_buf_4"
load_ff = 10000
against = "pin"

# Test pads in shift mode keep the board's pad timing at the 40 ns shift period
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [2.0, 12.0]
output_ns = [0.0, 28.0]
driver = "sg13g2_buf_4"
load_ff = 10000
against = "pin"

# Sustained workload: one hit every four core cycles with a 7-row template
[[goal]]
figure = "bench_cycles_per_hit"
max = 4.1

# Outline fixed at RTL freeze for 52% core utilization: core 1,765.92 x 1,999.62 um
# inside a die of 2,491.68 x 2,725.38 um
[[goal]]
figure = "die_area_um2"
min = 6790774
max = 6790776
