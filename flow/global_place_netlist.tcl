# ============================================================================
# global_place_netlist.tcl    Netlist edits after global placement
# ============================================================================

# The spare groups come first, so that their flip-flops are stitched into the
# scan chains with the others.
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/spares.tcl
source $flow_dir/scan_stitch.tcl
