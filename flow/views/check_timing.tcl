# ============================================================================
# check_timing.tcl    Netlist, SPEF and SDC views read by sta
# ============================================================================

source [file join [file dirname [info script]] session.tcl]

set corner [require VIEWS_CORNER]
set mode   [require VIEWS_MODE]
set views  [require VIEWS_OUT]

read_corner $corner
read_verilog $views/plywood.v
link_design plywood
read_spef $views/plywood_$corner.spef
read_sdc $views/plywood_$mode.sdc

# ----------------------------------------------------------------------------
# Figures for the log
# ----------------------------------------------------------------------------
puts "views: $corner $mode, [llength [get_cells *]] instances, [llength [get_ports *]] ports"
report_parasitic_annotation
puts "views: $corner $mode, worst setup slack [format %.3f [worst_slack -max]] ns, worst hold slack [format %.3f [worst_slack -min]] ns"
