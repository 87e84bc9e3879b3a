# ============================================================================
# power_idle.tcl    Instance power from a table of pin activities
# ============================================================================

foreach library $::env(POWER_LIBERTY) {
  read_liberty $library
}
read_db $::env(POWER_ODB)

# The SPEF divider may differ from the tool's default
set spef $::env(POWER_SPEF)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

# ----------------------------------------------------------------------------
# Board drivers and loads
# ----------------------------------------------------------------------------
# As in board.sdc, which needs the clocks and port budgets besides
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

# Every connected signal pin of a cell with Liberty is counted, and the ones
# left without an activity are listed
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
puts "POWER_IDLE pins $pins annotated $annotated ports $ports"

# ----------------------------------------------------------------------------
# Instance table
# ----------------------------------------------------------------------------
set table [open $::env(POWER_TABLE) w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [sta::network_leaf_instances] {
  set name [string map {\\ {}} [get_full_name $inst]]
  puts $table [join [list $name [get_property $inst ref_name] {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
}
close $table
puts "POWER_IDLE done"
