# ============================================================================
# pad_ring.tcl    Pad ring, corners, fillers and bond pads
# ============================================================================

# ----------------------------------------------------------------------------
# Pad order from the pad list
# ----------------------------------------------------------------------------
set pad_list_file [file join [file dirname [info script]] pads.txt]
set pad_rows [dict create north {} east {} south {} west {}]
set handle [open $pad_list_file r]
while {[gets $handle line] >= 0} {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  lassign $line side name
  if {![dict exists $pad_rows $side] || [llength $line] != 2} {
    utl::error FLW 901 "Pad list line not understood: $line"
  }
  if {[[ord::get_db_block] findInst $name] eq "NULL"} {
    utl::error FLW 902 "Pad $name of the pad list is not in the netlist"
  }
  dict lappend pad_rows $side $name
}
close $handle

set listed [concat {*}[dict values $pad_rows]]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isPad] && [lsearch -exact $listed [$inst getName]] < 0} {
    utl::error FLW 903 "Pad [$inst getName] is missing from the pad list"
  }
}

# ----------------------------------------------------------------------------
# Pad supplies
# ----------------------------------------------------------------------------
add_global_connection -net VDD   -pin_pattern {^vdd$}   -power
add_global_connection -net VSS   -pin_pattern {^vss$}   -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# ----------------------------------------------------------------------------
# I/O rows
# ----------------------------------------------------------------------------
# Each row starts at the seal ring offset plus the bond pad, which sit
# outside the pad cells.
set row_offset [expr {$::env(IO_SEALRING_OFFSET) + $::env(IO_BONDPAD_SIZE)}]

make_fake_io_site -name IOLibSite  -width 1                  -height $::env(IO_LENGTH)
make_fake_io_site -name IOLibCSite -width $::env(IO_LENGTH)  -height $::env(IO_LENGTH)
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite \
  -corner_site IOLibCSite -offset $row_offset

# ----------------------------------------------------------------------------
# Pads, evenly spread along each row
# ----------------------------------------------------------------------------
place_pads -row IO_NORTH {*}[dict get $pad_rows north]
place_pads -row IO_EAST  {*}[dict get $pad_rows east]
place_pads -row IO_SOUTH {*}[dict get $pad_rows south]
place_pads -row IO_WEST  {*}[dict get $pad_rows west]

# ----------------------------------------------------------------------------
# Corners and fillers
# ----------------------------------------------------------------------------
place_corners sg13g2_Corner

set io_fillers [regexp -all -inline {\S+} $::env(IO_FILLER_CELLS)]
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$io_fillers
}

connect_by_abutment

# ----------------------------------------------------------------------------
# Bond pads and top-level terminals
# ----------------------------------------------------------------------------
place_bondpad -bond $::env(IO_BONDPAD_NAME) $listed \
  -offset [list 5.0 [expr {-1.0 * $::env(IO_BONDPAD_SIZE)}]]
place_io_terminals */pad

# A terminal can end up with a pin on the bond pad and another on the pad
# cell, and the router takes one pin a terminal (DRT-0302). Keep the one
# nearest the die edge, on the bond pad.
set die [[ord::get_db_block] getDieArea]
foreach bterm [[ord::get_db_block] getBTerms] {
  set pins [$bterm getBPins]
  if {[$bterm getSigType] in {POWER GROUND} || [llength $pins] < 2} {
    continue
  }
  set best ""
  set best_distance ""
  foreach pin $pins {
    set box [$pin getBBox]
    set distance [lindex [lsort -integer [list \
      [expr {[$box xMin] - [$die xMin]}] [expr {[$die xMax] - [$box xMax]}] \
      [expr {[$box yMin] - [$die yMin]}] [expr {[$die yMax] - [$box yMax]}]]] 0]
    if {$best eq "" || $distance < $best_distance} {
      set best $pin
      set best_distance $distance
    }
  }
  foreach pin $pins {
    if {$pin ne $best} {
      odb::dbBPin_destroy $pin
    }
  }
}

remove_io_rows
