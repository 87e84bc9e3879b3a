# ============================================================================
# global_route_start.tcl    Routing settings and SRAM diodes before routing
# ============================================================================

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/pre_global_route.tcl
source $flow_dir/sram_diodes.tcl

# The stage's antenna repair and check run to the flow's antenna margin, up to
# route_antenna_end.tcl.
source $flow_dir/antenna_margin.tcl
antenna_margin_apply

# Run 12's tree routed its channel branches round the SRAM ends, and global
# routing ended with 14 overflows in three gcells at the corners of bank 3 and
# bank 7 (the channel mouth at (1062, 1487) and the south ends at (1062, 1350)
# and (1429, 1350)), on Metal4 across and Metal5 along, where the clock nets,
# held to those two layers, turn with the signals. Metal4 and Metal5 carry
# 15% and 7% of their resources over the chip, so this stage keeps 5% of
# them in reserve rather than 15%; on run 12's tree that leaves no overflow.
# The ECO's incremental routes keep the settings of pre_global_route.tcl.
set_global_routing_layer_adjustment Metal4 0.05
set_global_routing_layer_adjustment Metal5 0.05

# ORFS runs pin_access ahead of global routing, and the global router then
# keeps the detailed router's pin access up to date through every later edit.
# In OpenROAD 26Q2 that update stops hold repair at this stage with DRT-9419
# (an instance not found in the router's own instance set) after the repair's
# legalisation moves cells. The global router works from the cells' pin shapes
# without it, and detailed routing computes its own pin access.
rename pin_access ::plywood_pin_access_unused
proc pin_access {args} {
  utl::info FLW 977 "pin_access left out ahead of global routing"
}
