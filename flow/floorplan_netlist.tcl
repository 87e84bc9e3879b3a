# ============================================================================
# floorplan_netlist.tcl    Netlist edits at the end of the floorplan step
# ============================================================================

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/scan_replace.tcl
source $flow_dir/tie_sharing.tcl
