# ============================================================================
# route_antenna_end.tcl    Antenna margin off, before a routing stage writes
# ============================================================================
# Global and detailed routing end here, after their last antenna repair. A
# net still over the ratios less the margin is counted in a warning, and the
# kit's ratios come back, so that the written database holds them.
set antenna_misses [check_antennas]
if {$antenna_misses > 0} {
  utl::warn FLW 983 "$antenna_misses nets over the antenna ratios less the margin"
}
antenna_margin_restore
