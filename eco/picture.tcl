# ============================================================================
# picture.tcl    Revision 2 branches and used spare groups
# ============================================================================

read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc find_net {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL" || $net eq ""} {
    set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  }
  return $net
}

# ----------------------------------------------------------------------------
# Nets of the change
# ----------------------------------------------------------------------------
# The tapped nets are read from the TAPPED table of the ECO script, so that
# the picture follows the change as built.
set handle [open [file join [file dirname [file normalize [info script]]] revision2.py]]
set source [read $handle]
close $handle
if {![regexp {\nTAPPED\s*=\s*\{(.*?)\n\}} $source -> table]} {
  error "picture: no TAPPED table in revision2.py"
}
# Each tapped net must still have its driver and a spare on it, to avoid a
# picture of the wrong net when the script and the database differ.
set tapped {}
set pattern {"(\w+)":\s*\("([^"]+)",\s*"([^"]+)",\s*"(\w+)"\)}
foreach {line key name driver pin} [regexp -all -inline $pattern $table] {
  set net [find_net $block $name]
  if {$net eq "NULL" || $net eq ""} {
    error "picture: tapped net $name ($key) is not in $::env(PICTURE_ODB)"
  }
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
  }
  if {[lsearch -exact $pins $driver/$pin] < 0 || [lsearch -glob $pins spare_*] < 0} {
    error "picture: tapped net $name ($key) lacks its driver $driver/$pin or a spare in $::env(PICTURE_ODB)"
  }
  lappend tapped $net
}
set new {}
foreach net [$block getNets] {
  if {[string match eco_* [$net getName]]} {
    lappend new $net
  }
}
if {[llength $tapped] == 0 || [llength $new] == 0} {
  error "picture: [llength $new] new nets and [llength $tapped] tapped nets found"
}

# ----------------------------------------------------------------------------
# Used spares and their groups
# ----------------------------------------------------------------------------
# A spare is used when it sits on a net of the change. The window is the box
# round every pin of those nets.
set used {}
set groups {}
set xs {}
set ys {}
foreach net [concat $new $tapped] {
  foreach iterm [$net getITerms] {
    set name [[$iterm getInst] getName]
    if {[regexp {^spare_(.+_g\d+)_[a-z0-9]+_\d+$} $name -> group]} {
      if {[lsearch -exact $used $name] < 0} {
        lappend used $name
      }
      if {[lsearch -exact $groups $group] < 0} {
        lappend groups $group
      }
    }
    set place [$iterm getAvgXY]
    if {[lindex $place 0]} {
      lappend xs [expr {[lindex $place 1] / double($dbu)}]
      lappend ys [expr {[lindex $place 2] / double($dbu)}]
    }
  }
}
set margin 30.0
set area [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
               [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]
set others {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  foreach group $groups {
    if {[string match spare_${group}_* $name] && [lsearch -exact $used $name] < 0} {
      lappend others $name
    }
  }
}
puts "picture: [llength $new] new nets, [llength $tapped] tapped nets, [llength $used] used spares and\
      [llength $others] other spares in [join [lsort $groups] {, }], area [format {%.0f %.0f %.0f %.0f} {*}$area] um"

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------
# Every other net, the supplies and the outlines of the other cells are
# hidden, so that the 1 px wires of the change stand out at 0.2 um a pixel.
# New nets are yellow, tapped nets cyan, used spares red and the other spares
# of their groups magenta. A tapped net shows its release wiring too, because
# the splice adds each branch to the net's own wire.
gui::show {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Misc/Labels" visible true
  foreach net $new {
    gui::highlight_net [$net getName] 1
  }
  foreach net $tapped {
    gui::highlight_net [$net getName] 2
  }
  foreach name $used {
    gui::highlight_inst $name 4
  }
  foreach name $others {
    gui::highlight_inst $name 3
  }
  foreach group $groups {
    set members [lsearch -all -inline -glob [concat $used $others] spare_${group}_*]
    set x 0.0
    set y 0.0
    foreach name $members {
      set box [[$block findInst $name] getBBox]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu / [llength $members]}]
      set y [expr {$y + [$box yMax] / double($dbu) / [llength $members]}]
    }
    gui::add_label $x [expr {$y + 12}] $group center white 14
  }
  save_image -area $area -resolution 0.2 $::env(PICTURE)
} false
