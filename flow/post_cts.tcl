# ============================================================================
# post_cts.tcl    SRAM clock pins, branch balancing, timing repair
# ============================================================================

set block      [ord::get_db_block]
set dbu        [$block getDbUnitsPerMicron]
set max_fanout 8

# ----------------------------------------------------------------------------
# Constraints with the tree in place
# ----------------------------------------------------------------------------
# The flow SDC is read again with propagated clocks, so that port delays and
# repair see the built tree. Clock nets get wire parasitics only once the
# clocks are propagated.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
estimate_parasitics -placement

# The Liberty limit of 2.5 ns lets single-drive gates (o21ai_1, nand4_1) run
# 0.1 pF wires with 1.4 ns slews, and two such stages cost the hit FIFO's
# show-ahead path 2.4 ns at the slow corner. The flow holds slews to 0.8 ns,
# so that repair buffers those wires. Sign-off keeps the Liberty limits.
set_max_transition 0.8 [current_design]

# Hold at the SRAM inputs lost up to 0.15 ns between global and detailed
# routing, as the branches to the SRAM clock pins in the east column moved,
# and with 0.2 ns here the peak FIFO's A_DIN still missed by 0.07 ns at
# sign-off (run 6). Their clock pins get 0.3 ns more hold uncertainty in the
# flow, so that repair leaves the margin there and not at every register.
set sram_hold_uncertainty 0.30
foreach entry $::sram_clock_pins {
  set iterm [lindex $entry 0]
  set_clock_uncertainty -hold $sram_hold_uncertainty \
    [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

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
# Trunk drivers at the clock pads
# ----------------------------------------------------------------------------
# The builder puts its root buffer among the sinks, so the pad cell alone
# drives the wire from the pad to it, about 1 mm on the core clock, with a
# slew of 0.8 ns at the slow corner. A strong buffer just inside the core
# edge at the pad drives that wire instead.
set trunk_cell   sg13g2_buf_16
set trunk_length 300.0
set core         [$block getCoreArea]
set inset        [expr {10 * $dbu}]

foreach clock [all_clocks] {
  set root   [clock_root [get_name $clock]]
  set driver [get_pins -of_objects $root -filter "direction == output"]
  lassign [[sta::sta_to_db_pin $driver] getAvgXY] found pad_x pad_y
  set reach 0
  foreach pin [clock_loads $root] {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    set reach [expr {max($reach, abs($x - $pad_x) + abs($y - $pad_y))}]
  }
  if {$reach < $trunk_length * $dbu} {
    continue
  }
  set x [expr {min(max($pad_x, [$core xMin] + $inset), [$core xMax] - $inset)}]
  set y [expr {min(max($pad_y, [$core yMin] + $inset), [$core yMax] - $inset)}]
  insert_buffer -buffer_cell $trunk_cell -net $root \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name clkbuf_trunk
  utl::info FLW 949 [format "%-8s trunk buffer at the pad, %.0f um to the root" \
    [get_name $clock] [expr {$reach / double($dbu)}]]
}
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# SRAM clock pins onto the register tree
# ----------------------------------------------------------------------------
# Each SRAM gets, for each of its clocks, a copy of the nearest ungated leaf
# buffer, driven from the same parent net and placed at its clock pins. The
# SRAM pins then sit one buffer below the same branch as the nearby flops.
proc ungated_leaf_buffers {clock} {
  set buffers {}
  set seen [dict create]
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    set cell   [get_cells -of_objects $driver]
    set name   [get_full_name $cell]
    if {[dict exists $seen $name]} {
      continue
    }
    dict set seen $name 1
    set upper $cell
    while {[get_property $upper is_buffer]} {
      set input [get_pins -of_objects $upper -filter "direction == input"]
      set upper [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $input] -filter "direction == output"]]
    }
    if {[[[sta::sta_to_db_inst $upper] getMaster] isPad]} {
      lappend buffers [sta::sta_to_db_inst $cell]
    }
  }
  return $buffers
}

proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal 0]} {
      incr count
    }
  }
  return $count
}

set sram_groups [dict create]
foreach entry $::sram_clock_pins {
  lassign $entry iterm net_name clock
  dict lappend sram_groups [list [[$iterm getInst] getName] $clock] $iterm
}

set leaf_buffers [dict create]
set copy_count   0
dict for {key iterms} $sram_groups {
  lassign $key sram clock
  if {![dict exists $leaf_buffers $clock]} {
    dict set leaf_buffers $clock [ungated_leaf_buffers $clock]
  }

  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  set pin_x [expr {$sum_x / [llength $iterms]}]
  set pin_y [expr {$sum_y / [llength $iterms]}]

  set ranked {}
  foreach leaf [dict get $leaf_buffers $clock] {
    set box [$leaf getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    lappend ranked [list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $leaf]
  }
  set chosen ""
  foreach candidate [lsort -real -index 0 $ranked] {
    lassign $candidate distance leaf
    set parent [[signal_pin $leaf 1] getNet]
    if {[load_count $parent] < $max_fanout} {
      set chosen $leaf
      break
    }
  }
  if {$chosen eq ""} {
    utl::error FLW 944 "No leaf buffer of $clock has a parent with room for $sram"
  }

  # The copy stands just outside the macro edge that carries the pins
  set copy [odb::dbInst_create $block [$chosen getMaster] "clkbuf_sram_[incr copy_count]"]
  set net  [odb::dbNet_create $block "clknet_sram_$copy_count"]
  $net setSigType CLOCK
  [signal_pin $copy 1] connect $parent
  [signal_pin $copy 0] connect $net
  foreach iterm $iterms {
    $iterm connect $net
  }
  set macro [[lindex $iterms 0] getInst]
  set clearance [expr {25 * $dbu}]
  if {$pin_y - [[$macro getBBox] yMin] < [[$macro getBBox] yMax] - $pin_y} {
    set copy_y [expr {[[$macro getBBox] yMin] - $clearance}]
  } else {
    set copy_y [expr {[[$macro getBBox] yMax] + $clearance}]
  }
  $copy setLocation $pin_x $copy_y
  $copy setPlacementStatus PLACED
  utl::info FLW 945 [format "%-50s %-8s copy of %-34s %6.1f um from the pins" \
    $sram $clock [$chosen getName] [expr {$distance / double($dbu)}]]
}
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Global route for balancing and repair
# ----------------------------------------------------------------------------
# With routed parasitics the tree's branches around the SRAM columns read up
# to 0.3 ns later than with the placement estimate, and long data nets up to
# 2 ns slower. The design is routed globally here with the global-route
# stage's layer settings, and balancing and repair work on those parasitics,
# so that the global-route stage starts near closure.
detailed_placement
source [file join [file dirname [info script]] pre_global_route.tcl]
global_route -congestion_iterations 30 -allow_congestion
estimate_parasitics -global_routing

# ----------------------------------------------------------------------------
# Branch balancing
# ----------------------------------------------------------------------------
# The builder leaves whole branches early: the registers behind clock gates,
# whose subtree it does not see, and parts of the register tree away from the
# detours around the macros. The late arrivals of each clock are brought into
# a window below its latest sink. From the root down, a branch whose own
# spread fits the window gets a chain of buffers in front of it that lifts its
# earliest sink into the window, and a wider branch is searched further down,
# so that few cells close the spread. The tree's routes change by up to
# 0.2 ns between global and detailed routing, so the window is 0.2 ns here
# for the 0.3 ns tree share of the skew budget after routing.
set balance_window 0.20
set balance_cell   sg13g2_buf_2
set balance_stage  0.11
set balance_count  0

foreach clock [lsort -unique [lmap entry $::sram_clock_pins {lindex $entry 2}]] {
  set root [clock_root $clock]
  array unset ::arrival_cache
  set target [lindex [arrival_range $root] 1]
  set floor  [expr {$target - $balance_window}]

  for {set pass 1} {$pass <= 4} {incr pass} {
    array unset ::arrival_cache
    set span   [arrival_range $root]
    set padded 0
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

        # Enough stages to reach the floor, as long as the latest sink stays
        # below the target
        set stages [expr {int(ceil(($floor - $earliest) / $balance_stage))}]
        set stages [expr {min($stages, int(($target - $latest) / $balance_stage))}]
        if {$latest - $earliest > $balance_window || $stages < 1} {
          if {$below ne ""} {
            lappend queue $below
          }
          continue
        }
        if {$padded == 0} {
          global_route -start_incremental
        }
        set location [lmap value [lrange [[sta::sta_to_db_pin $pin] getAvgXY] 1 2] {expr {$value / double($dbu)}}]
        for {set stage 0} {$stage < $stages} {incr stage} {
          insert_buffer -buffer_cell $balance_cell -load_pins $pin -location $location \
            -buffer_name clkbuf_balance
        }
        incr padded $stages
      }
    }
    incr balance_count $padded
    utl::info FLW 946 [format "%-8s pass %d, sinks %.3f to %.3f ns, %d balance buffers" \
      $clock $pass {*}$span $padded]
    if {$padded == 0} {
      break
    }
    detailed_placement
    global_route -end_incremental -allow_congestion
    estimate_parasitics -global_routing
  }
}
utl::info FLW 948 "$balance_count balance buffers in the clock trees"

# ----------------------------------------------------------------------------
# Slew, setup and hold repair
# ----------------------------------------------------------------------------
repair_design_helper
repair_timing_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
check_placement -verbose

report_worst_slack -max
report_worst_slack -min
report_tns
