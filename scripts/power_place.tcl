# ============================================================================
# power_place.tcl    Instance power of a placed database, ideal clocks
# ============================================================================

foreach library $::env(POWER_LIBERTY) {
  read_liberty $library
}
read_db $::env(POWER_ODB)
read_sdc $::env(POWER_SDC)

# ----------------------------------------------------------------------------
# Parasitics from placement
# ----------------------------------------------------------------------------
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Board drivers and loads
# ----------------------------------------------------------------------------
# As in power_idle.tcl, so that the pads compare with the idle figures
set_cmd_units -time ns -capacitance pF -resistance kOhm
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# ----------------------------------------------------------------------------
# Pin activities
# ----------------------------------------------------------------------------
# One line a pin or port: name (instance.pin), toggles a second, duty
set stream [open $::env(POWER_ACTIVITY)]
gets $stream
while {[gets $stream line] >= 0} {
  lassign [split $line \t] name density duty
  set activity($name) [list $density $duty]
}
close $stream

set ports 0
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[get_property $port direction] eq "input" && [info exists activity($name)]} {
    sta::set_power_input_port_activity $port {*}$activity($name)
    incr ports
  }
}

set pins      0
set annotated 0
set left      [open $::env(POWER_LEFT) w]
foreach inst [sta::network_leaf_instances] {
  if {[$inst liberty_cell] eq "NULL"} {
    continue
  }
  set prefix [string map {\\ {}} [get_full_name $inst]]
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
      continue
    }
    incr pins
    set name "$prefix.[get_property $pin lib_pin_name]"
    if {[info exists activity($name)]} {
      sta::set_power_pin_activity $pin {*}$activity($name)
      incr annotated
    } else {
      puts $left $name
    }
  }
}
close $left
puts "POWER_PLACE pins $pins annotated $annotated ports $ports"

# ----------------------------------------------------------------------------
# Instance table
# ----------------------------------------------------------------------------
# The clocks stay ideal, since the database has no tree, so a register's clock
# pin sees the SDC's clock transition and the clock pad drives every sink
set table [open $::env(POWER_TABLE) w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [sta::network_leaf_instances] {
  set name [string map {\\ {}} [get_full_name $inst]]
  puts $table [join [list $name [get_property $inst ref_name] {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
}
close $table
report_power
puts "POWER_PLACE done"
