# ============================================================================
# clock_tree.tcl    Clock tree queries and branch balancing
# ============================================================================

# ----------------------------------------------------------------------------
# Tree queries
# ----------------------------------------------------------------------------
proc signal_pin {inst input} {
  foreach iterm [$inst getITerms] {
    if {$input ? [$iterm isInputSignal 0] : [$iterm isOutputSignal 0]} {
      return $iterm
    }
  }
  return ""
}

proc clock_loads {net} {
  return [get_pins -quiet -of_objects $net -filter "direction == input"]
}

# A sink ends the tree: a register clock pin or a macro clock pin. Buffers,
# inverters and clock gates pass the clock on, and a cell whose output drives
# nothing is a dummy load.
proc clock_sink {pin} {
  if {[get_property $pin is_register_clock]} {
    return 1
  }
  set cell [get_cells -of_objects $pin]
  return [[[sta::sta_to_db_inst $cell] getMaster] isBlock]
}

proc clock_output_net {pin} {
  set cell   [get_cells -of_objects $pin]
  set output [get_pins -quiet -of_objects $cell -filter "direction == output"]
  if {[llength $output] != 1} {
    return ""
  }
  set net [get_nets -quiet -of_objects $output]
  if {$net eq "" || [llength [clock_loads $net]] == 0} {
    return ""
  }
  return $net
}

proc arrival_range {net} {
  global arrival_cache
  set name [get_full_name $net]
  if {[info exists arrival_cache($name)]} {
    return $arrival_cache($name)
  }
  set earliest 1e9
  set latest  -1e9
  foreach pin [clock_loads $net] {
    if {[clock_sink $pin]} {
      set arrival [get_property $pin arrival_max_rise]
      set range [list $arrival $arrival]
    } else {
      set below [clock_output_net $pin]
      if {$below eq ""} {
        continue
      }
      set range [arrival_range $below]
    }
    set earliest [expr {min($earliest, [lindex $range 0])}]
    set latest   [expr {max($latest,   [lindex $range 1])}]
  }
  set arrival_cache($name) [list $earliest $latest]
  return $arrival_cache($name)
}

proc clock_root {clock} {
  set port  [get_full_name [get_property [get_clocks $clock] sources]]
  set bterm [[ord::get_db_block] findBTerm $port]
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isPad]} {
      return [get_nets [[[signal_pin [$iterm getInst] 0] getNet] getName]]
    }
  }
  utl::error FLW 947 "No pad cell on the $clock port"
}

# ----------------------------------------------------------------------------
# Branch balancing
# ----------------------------------------------------------------------------
# From the root down, a branch whose own spread fits the window gets a chain
# of buffers in front of it that lifts its earliest sink to the floor, and a
# wider branch is searched further down, so that few cells close the spread.
# The latest sink stays at or below the target. Returns the load pins with
# their number of stages.
proc balance_points {root target window stage} {
  array unset ::arrival_cache
  set floor  [expr {$target - $window}]
  set points {}
  set queue  [list $root]
  while {[llength $queue] > 0} {
    set net   [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach pin [clock_loads $net] {
      if {[clock_sink $pin]} {
        set arrival [get_property $pin arrival_max_rise]
        set range [list $arrival $arrival]
        set below ""
      } else {
        set below [clock_output_net $pin]
        if {$below eq ""} {
          continue
        }
        set range [arrival_range $below]
      }
      lassign $range earliest latest
      if {$earliest >= $floor} {
        continue
      }
      set stages [expr {int(ceil(($floor - $earliest) / $stage))}]
      set stages [expr {min($stages, int(($target - $latest) / $stage))}]
      if {$latest - $earliest > $window || $stages < 1} {
        if {$below ne ""} {
          lappend queue $below
        }
        continue
      }
      lappend points [list $pin $stages]
    }
  }
  return $points
}

proc insert_balance {points cell} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set count 0
  foreach point $points {
    lassign $point pin stages
    set location [lmap value [lrange [[sta::sta_to_db_pin $pin] getAvgXY] 1 2] {expr {$value / double($dbu)}}]
    for {set stage 0} {$stage < $stages} {incr stage} {
      insert_buffer -buffer_cell $cell -load_pins $pin -location $location \
        -buffer_name clkbuf_balance
      incr count
    }
  }
  return $count
}

# ----------------------------------------------------------------------------
# Macro detours
# ----------------------------------------------------------------------------
# A wire between two points (database units) is blocked when both of its
# L-shaped routes cross a macro's interior: it can then only go round the
# macro's end.
proc macro_boxes {} {
  if {![info exists ::macro_boxes]} {
    set ::macro_boxes {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend ::macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $::macro_boxes
}

proc macro_segment_blocked {x0 y0 x1 y1} {
  foreach box [macro_boxes] {
    lassign $box bx0 by0 bx1 by1
    if {$y0 == $y1} {
      if {$y0 > $by0 && $y0 < $by1 && max($x0, $x1) > $bx0 && min($x0, $x1) < $bx1} {
        return 1
      }
    } elseif {$x0 > $bx0 && $x0 < $bx1 && max($y0, $y1) > $by0 && min($y0, $y1) < $by1} {
      return 1
    }
  }
  return 0
}

proc macro_blocked {x0 y0 x1 y1} {
  set first  [expr {[macro_segment_blocked $x0 $y0 $x1 $y0] || [macro_segment_blocked $x1 $y0 $x1 $y1]}]
  set second [expr {[macro_segment_blocked $x0 $y0 $x0 $y1] || [macro_segment_blocked $x0 $y1 $x1 $y1]}]
  return [expr {$first && $second}]
}
