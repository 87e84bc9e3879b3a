# ============================================================================
# revision2_timing.tcl    Slack of the changed paths before routing
# ============================================================================
# Placement estimate of every wire, at the slow and the fast corner, on the
# start database and on the edited one. Sign-off times the routed result.

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist

define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_liberty -corner slow ${sram}_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $platform/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
read_liberty -corner fast ${sram}_fast_1p32V_m55C.lib

read_db $::env(TIMING_ODB)
read_sdc $::env(TIMING_SDC)
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Endpoints that the change feeds, and nets that it taps
set endpoints {
  u_core.u_accumulator.u_sequencer.tag_payload_q\[0\]$_DFF_PN0_/D
  u_core.u_accumulator.u_sequencer.tag_payload_q\[1\]$_DFF_PN0_/D
  u_core.u_accumulator.u_sequencer.tag_payload_q\[2\]$_DFF_PN0_/D
  spare_south_g19_sdfcore_0/D
}
proc worst {how object corner delay} {
  set paths [find_timing_paths $how $object -corner $corner -path_delay $delay]
  if {[llength $paths] == 0} {
    return "none"
  }
  return [format "%.3f" [get_property [lindex $paths 0] slack]]
}

set out [open $::env(TIMING_REPORT) w]
puts $out [format "%-70s %9s %9s" endpoint slow_setup fast_hold]
foreach pin $endpoints {
  set found [get_pins -quiet $pin]
  if {[llength $found] == 0} {
    puts $out [format "%-70s %9s %9s" $pin - -]
    continue
  }
  puts $out [format "%-70s %9s %9s" $pin [worst -to $found slow max] [worst -to $found fast min]]
}
foreach name $::env(TIMING_NETS) {
  set net [get_nets -quiet $name]
  puts $out [format "%-70s %9s %9s" "through $name" [worst -through $net slow max] [worst -through $net fast min]]
}
close $out
