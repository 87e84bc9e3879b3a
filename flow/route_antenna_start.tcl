# ============================================================================
# route_antenna_start.tcl    Antenna margin on, ahead of detailed routing
# ============================================================================
# Detailed routing checks and repairs antennas after its first route and
# after each round of diodes; all of it runs to the flow's antenna margin.
source [file join [file dirname [file normalize [info script]]] antenna_margin.tcl]
antenna_margin_apply
