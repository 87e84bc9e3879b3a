# ============================================================================
# write_views.tcl    Flat netlists and LEF abstract of the chip
# ============================================================================

source [file join [file dirname [info script]] session.tcl]

set output [require VIEWS_OUT]
read_db [require VIEWS_ODB]

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
# Cells of the physical-only LEF classes (core and pad fillers, corners, bond
# pads) are left out of both netlists, as in the flow's own final netlist.
# Antenna diodes stay, unlike there, because the SPEF holds their pins.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set class [$master getType]
        if {[string match {COVER*} $class] || [string match {ENDCAP*} $class] ||
            $class in {PAD_SPACER CORE_SPACER CORE_WELLTAP}} {
            lappend physical_only [$master getName]
        }
    }
}
puts "views: left out of the netlists: [lsort $physical_only]"

write_verilog -remove_cells $physical_only $output/plywood.v
write_verilog -include_pwr_gnd -remove_cells $physical_only $output/plywood_pg.v

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
write_abstract_lef $output/plywood.lef
