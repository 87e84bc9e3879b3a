# ============================================================================
# place_repair.tcl    Setup repair and supply nets before legalization
# ============================================================================

# ----------------------------------------------------------------------------
# Setup repair
# ----------------------------------------------------------------------------
# The stock placement repairs only slew, capacitance and fanout. Weak gates on
# long wires are sized here already, with 0.1 ns kept for legalization, so that
# the tree starts with margin. Hold waits for the tree.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.1 -repair_tns $::env(TNS_END_PERCENT)

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
# Repair buffers and the scan output gates are created with their supply pins
# open, and only the global connections join them to VDD and VSS.
global_connect
