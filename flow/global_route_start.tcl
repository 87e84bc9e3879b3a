# ============================================================================
# global_route_start.tcl    Routing settings and SRAM diodes before routing
# ============================================================================

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/pre_global_route.tcl
source $flow_dir/sram_diodes.tcl
