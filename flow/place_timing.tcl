# ============================================================================
# place_timing.tcl    Setup slack by path group after placement, slow corner
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib

read_db  $::env(PLACE_ODB)
read_sdc $::env(TIMING_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Worst and total negative slack of each group
# ----------------------------------------------------------------------------
set report [open $::env(TIMING_REPORT) w]
puts $report "# [file tail $::env(TIMING_REPORT)]    written by flow/place_timing.tcl"
puts $report "# [file tail $::env(PLACE_ODB)] against [file tail $::env(TIMING_SDC)], slow corner, placement parasitics, ideal clocks"
foreach group [sta::path_group_names] {
  if {$group eq "unconstrained"} {
    continue
  }
  # A path found earlier is freed by the next search, so its slack is read now
  set worst [find_timing_paths -path_group [list $group] -group_path_count 1]
  if {[llength $worst] == 0} {
    continue
  }
  set worst_slack [get_property [lindex $worst 0] slack]
  set failing [find_timing_paths -path_group [list $group] -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max 0.0]
  set total 0.0
  foreach path $failing {
    set total [expr {$total + [get_property $path slack]}]
  }
  set line [format "%-14s WNS %8.3f ns   TNS %10.3f ns   failing endpoints %d" \
    $group $worst_slack $total [llength $failing]]
  puts $line
  puts $report $line
}
close $report

# ----------------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------------
sta::redirect_file_append_begin $::env(TIMING_REPORT)
foreach group [sta::path_group_names] {
  if {$group ne "unconstrained"} {
    report_checks -path_delay max -path_group [list $group] -group_path_count 3 \
      -format full_clock_expanded -fields {fanout cap slew} -digits 3
  }
}
sta::redirect_file_end
