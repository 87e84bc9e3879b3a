# ============================================================================
# clock_to_out.tcl    io_clk pad to output pads, one corner
# ============================================================================

source [file join [file dirname [info script]] session.tcl]

set corner [require VIEWS_CORNER]
set delay  [require VIEWS_DELAY]
set output [require VIEWS_TABLE]

read_corner $corner
read_db   [require VIEWS_ODB]
read_spef [require VIEWS_SPEF]
read_sdc  [require VIEWS_SDC]

# ----------------------------------------------------------------------------
# Propagation and on-chip variation
# ----------------------------------------------------------------------------
set_propagated_clock [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# ----------------------------------------------------------------------------
# Output ports
# ----------------------------------------------------------------------------
set rows {}
foreach pattern {peak_data* peak_valid hit_ready status*} {
    set ports [get_ports -quiet -filter "direction == output" $pattern]
    if {[llength $ports] == 0} {
        puts "views: FAIL, no output port matches $pattern"
        exit 1
    }
    foreach port $ports {
        set ends [find_timing_paths -from [get_clocks io_clk] -to $port -path_delay $delay -group_path_count 1]
        if {[llength $ends] != 1} {
            puts "views: FAIL, no io_clk path to [get_full_name $port] at $corner"
            exit 1
        }
        set end [lindex $ends 0]
        set arrival [get_property [lindex [get_property $end points] end] arrival]
        set register [get_cells -of_objects [get_property $end startpoint]]
        lappend rows [list [get_full_name $port] [get_full_name $register] $arrival]
    }
}

# ----------------------------------------------------------------------------
# Clock at its pad
# ----------------------------------------------------------------------------
# Arrivals count from the io_clk edge at the driver that the SDC puts on the
# port. The band is taken from the pad cell's input instead (the bond pad
# beside it has no timing view), so that the board driver of the constraints
# is not part of it. The pin is read only after the path search, because an
# arrival asked for before the timing graph exists crashes the tool.
set clock_port [get_full_name [get_property [get_clocks io_clk] sources]]
set clock_pad  {}
foreach pin [get_pins -of_objects [get_nets $clock_port] -filter "direction == input"] {
    if {[get_property [get_cells -of_objects $pin] liberty_cell] ne "NULL"} {
        lappend clock_pad $pin
    }
}
if {[llength $clock_pad] != 1} {
    puts "views: FAIL, no single pad cell input on the net of port $clock_port"
    exit 1
}
set edge_arrival [get_property $clock_pad [expr {$delay eq "max" ? "arrival_max_rise" : "arrival_min_rise"}]]

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------
set stream [open $output w]
puts $stream [join [list "# corner $corner" "delay $delay" "pad [get_full_name $clock_pad]" "arrival $edge_arrival"] "\t"]
foreach row $rows {
    lassign $row port register arrival
    puts $stream [join [list $port $register [format %.4f $arrival] [format %.4f [expr {$arrival - $edge_arrival}]]] "\t"]
}
close $stream
puts "views: clock-to-out at $corner ($delay) written to $output"
