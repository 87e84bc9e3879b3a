# ============================================================================
# clock_report.tcl    Clock arrival at every sink, one corner
# ============================================================================

# Run by clock_report.py, one openroad session a corner, because arrivals
# taken from a session with both corners loaded mix their clock latencies.

proc require {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "clock_report: FAIL, $name is not set"
        exit 1
    }
    return $::env($name)
}

set corner    [require CLOCK_REPORT_CORNER]
set odb       [require CLOCK_REPORT_ODB]
set sdc       [require CLOCK_REPORT_SDC]
set output    [require CLOCK_REPORT_OUTPUT]
set platform  [require FLOW_HOME]/platforms/ihp-sg13g2
set sram      RM_IHPSG13_2P_256x32_c2_bm_bist
set sram_lib  [require PDK_ROOT]/ihp-sg13g2/libs.ref/sg13g2_sram/lib

# ----------------------------------------------------------------------------
# Views of the corner
# ----------------------------------------------------------------------------
switch $corner {
    slow {
        set libraries [list \
            $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
            $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
            $sram_lib/${sram}_slow_1p08V_125C.lib]
    }
    fast {
        set libraries [list \
            $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
            $platform/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
            $sram_lib/${sram}_fast_1p32V_m55C.lib]
    }
    default {
        puts "clock_report: FAIL, unknown corner $corner"
        exit 1
    }
}

foreach file [concat $libraries [list $odb $sdc]] {
    if {![file readable $file]} {
        puts "clock_report: FAIL, $file not found"
        exit 1
    }
}

foreach library $libraries {
    read_liberty $library
}
read_db $odb
read_sdc $sdc

# ----------------------------------------------------------------------------
# Parasitics, propagation and on-chip variation
# ----------------------------------------------------------------------------
if {[info exists ::env(CLOCK_REPORT_SPEF)] && $::env(CLOCK_REPORT_SPEF) ne ""} {
    read_spef $::env(CLOCK_REPORT_SPEF)
    set parasitics "SPEF $::env(CLOCK_REPORT_SPEF)"
} else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
    set parasitics "placement estimate"
}

set_propagated_clock [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------
# Every clock pin of an edge-triggered register, the SRAM clock pins included,
# with its net, the rising-edge arrival early and late, and its driver chain.
# A pin that no clock reaches is written with the clock "none", so the report
# can fail on it.
set sinks [all_registers -edge_triggered -clock_pins]
set stream [open $output w]
puts $stream "# corner $corner, $parasitics"

# Driver chain of each sink, from the pad to its leaf buffer, for the
# common-path credit. Each driver output is written once as a node line.
array set parent_of {}
proc driver_of {pin} {
    foreach candidate [get_pins -of_objects [get_nets -of_objects $pin]] {
        if {[get_property $candidate direction] eq "output"} {
            return $candidate
        }
    }
    return ""
}

proc clock_input_of {driver} {
    foreach candidate [get_pins -of_objects [get_cells -of_objects $driver]] {
        if {[get_property $candidate direction] eq "input" && [llength [get_property $candidate clocks]] > 0} {
            return $candidate
        }
    }
    return ""
}

proc chain_of {pin stream} {
    set chain {}
    set driver [driver_of $pin]
    while {$driver ne ""} {
        set name [get_full_name $driver]
        if {[info exists ::parent_of($name)]} {
            return [concat [chain_from $name] $chain]
        }
        set input [clock_input_of $driver]
        set upper [expr {$input eq "" ? "" : [driver_of $input]}]
        set ::parent_of($name) [expr {$upper eq "" ? "" : [get_full_name $upper]}]
        puts $stream [join [list node $name [get_property $driver arrival_min_rise] \
            [get_property $driver arrival_max_rise]] "\t"]
        set chain [linsert $chain 0 $name]
        set driver $upper
    }
    return $chain
}

proc chain_from {name} {
    set chain {}
    while {$name ne ""} {
        set chain [linsert $chain 0 $name]
        set name $::parent_of($name)
    }
    return $chain
}

foreach pin $sinks {
    set clocks {}
    foreach clock [get_property $pin clocks] {
        lappend clocks [get_name $clock]
    }
    if {$clocks eq ""} {
        set clocks none
    }
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    set cell  [get_property [get_cells -of_objects $pin] ref_name]
    set net   [get_full_name [get_nets -of_objects $pin]]
    set chain [chain_of $pin $stream]
    puts $stream [join [list [get_full_name $pin] [join $clocks ,] $cell $net $early $late [join $chain " "]] "\t"]
}

# Clock pads: arrival at the output of each pad cell
foreach port {core_clk io_clk} {
    set pad_output [get_pins u_pad_$port/p2c]
    if {[llength $pad_output] != 1} {
        puts "clock_report: FAIL, pad pin u_pad_$port/p2c not found"
        exit 1
    }
    puts $stream [join [list [get_full_name $pad_output] pad_$port pad - \
        [get_property $pad_output arrival_min_rise] [get_property $pad_output arrival_max_rise] -] "\t"]
}
close $stream
puts "clock_report: corner $corner, [llength $sinks] sinks written to $output"
exit 0
