# ============================================================================
# check_abstract.tcl    LEF abstract and Liberty models read back
# ============================================================================

source [file join [file dirname [info script]] session.tcl]

set views    [require VIEWS_OUT]
set platform [require FLOW_HOME]/platforms/ihp-sg13g2

read_lef $platform/lef/sg13g2_tech.lef
read_lef $views/plywood.lef
foreach corner {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C} {
    read_liberty $views/plywood_$corner.lib
}

# ----------------------------------------------------------------------------
# Pins of the abstract against each model
# ----------------------------------------------------------------------------
set master [[ord::get_db] findMaster plywood]
if {$master eq "NULL"} {
    puts "views: FAIL, plywood.lef holds no macro plywood"
    exit 1
}
set lef_pins [lsort [lmap term [$master getMTerms] {$term getName}]]
puts "views: plywood.lef, [llength $lef_pins] pins, [format %.2f [expr {[$master getWidth] / 1000.0}]] x [format %.2f [expr {[$master getHeight] / 1000.0}]] um"

foreach corner {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C} {
    set cell [get_lib_cells -quiet plywood_$corner/plywood]
    if {[llength $cell] != 1} {
        puts "views: FAIL, plywood_$corner.lib holds no cell plywood"
        exit 1
    }
    # Bus ports are listed beside their bits, which alone match the LEF pins.
    set names [lmap pin [get_lib_pins -of_objects $cell] {get_name $pin}]
    set lib_pins [lsort [lmap name $names {
        if {[lsearch -glob $names "$name\\\[*"] >= 0} continue
        set name
    }]]
    if {$lib_pins ne $lef_pins} {
        puts "views: FAIL, pins of plywood_$corner.lib differ from plywood.lef"
        puts "  Liberty: $lib_pins"
        puts "  LEF:     $lef_pins"
        exit 1
    }
    puts "views: plywood_$corner.lib, [llength $lib_pins] pins as in the abstract"
}
