# ============================================================================
# write_sdc.tcl    Mode constraints as the timer reads them
# ============================================================================

source [file join [file dirname [info script]] session.tcl]

set mode   [require VIEWS_MODE]
set output [require VIEWS_OUT]/plywood_$mode.sdc
set model  [require VIEWS_WORK]/plywood_${mode}_model.sdc

read_corner typ_1p20V_25C
read_db [require VIEWS_ODB]

# The constraints propagate the clocks only once the tree is built, as
# sign-off reads them on the routed database.
set ::clock_tree_built 1
read_sdc [require VIEWS_CONSTRAINTS]/$mode.sdc
write_sdc -no_timestamp $output

# ----------------------------------------------------------------------------
# Variant for the timing models
# ----------------------------------------------------------------------------
# The board driver on a clock port would go into the model's clock insertion
# and every arc behind it, and the integrator's own clock driver adds to that.
# Its set_driving_cell lines are therefore dropped for the clock ports.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}

set stream [open $output r]
set lines [split [read $stream] "\n"]
close $stream

set kept {}
foreach line $lines {
    if {[regexp {^set_driving_cell .*\[get_ports \{([^\}]+)\}\]$} $line -> port] && $port in $clock_ports} {
        continue
    }
    lappend kept $line
}

# A line in any other form that still names a clock port stops the run.
foreach line $kept {
    foreach port $clock_ports {
        set words [split [string map {"{" " " "}" " " "]" " "} $line]]
        if {[string match {set_driving_cell *} $line] && $port in $words} {
            puts "views: FAIL, driving cell on clock port $port not removed: $line"
            exit 1
        }
    }
}

set stream [open $model w]
puts -nonewline $stream [join $kept "\n"]
close $stream
puts "views: $mode constraints written, model variant without driving cells on $clock_ports"
