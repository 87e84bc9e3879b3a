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

source [file join [file dirname [file normalize [info script]]] clock_tree.tcl]

# ----------------------------------------------------------------------------
# Clock fanout
# ----------------------------------------------------------------------------
# The builder drives the leaf buffers of a compact gated branch straight from
# the branch's root buffer, up to 32 of them, over the Liberty fanout limit of
# 8. The loads of such a net are halved along the longer side of their box
# until each part holds at most eight, and each part gets a buffer of its own
# at its centre.
proc fanout_groups {loads limit} {
  if {[llength $loads] <= $limit} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 0}]
  set ys [lmap load $loads {lindex $load 1}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set loads  [lsort -integer -index [expr {$height > $width ? 1 : 0}] $loads]
  set half   [expr {[llength $loads] / 2}]
  return [concat [fanout_groups [lrange $loads 0 [expr {$half - 1}]] $limit] \
                 [fanout_groups [lrange $loads $half end] $limit]]
}

set fanout_cell  sg13g2_buf_8
set fanout_count 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal 0]} {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $x $y $iterm]
    }
  }
  if {[llength $loads] <= $max_fanout} {
    continue
  }
  set groups [fanout_groups $loads $max_fanout]
  foreach group $groups {
    set pins {}
    set sum_x 0
    set sum_y 0
    foreach load $group {
      lassign $load x y iterm
      lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      incr sum_x $x
      incr sum_y $y
    }
    set location [list [expr {$sum_x / double([llength $group]) / $dbu}] [expr {$sum_y / double([llength $group]) / $dbu}]]
    insert_buffer -buffer_cell $fanout_cell -load_pins $pins -location $location -buffer_name clkbuf_fanout
    incr fanout_count
  }
  utl::info FLW 975 [format "%s: %d loads behind %d buffers" [$net getName] [llength $loads] [llength $groups]]
}
utl::info FLW 976 "$fanout_count fanout buffers in the clock trees"
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Trunk and centre tap
# ----------------------------------------------------------------------------
# The builder makes one tree for the registers and one for the clock gates,
# each with its root among the sinks, and the pad cell alone drives the wire
# to both roots, about 1 mm on the core clock. A strong buffer just inside the
# core edge at the pad drives that wire as a trunk, and it ends in one tap
# buffer at the roots, so that every branch leaves from the tap and the trunk
# is common to every sink.
set trunk_cell   sg13g2_buf_16
set trunk_length 300.0
set core         [$block getCoreArea]
set inset        [expr {10 * $dbu}]

foreach clock [all_clocks] {
  set root   [clock_root [get_name $clock]]
  set driver [get_pins -of_objects $root -filter "direction == output"]
  lassign [[sta::sta_to_db_pin $driver] getAvgXY] found pad_x pad_y
  set reach  0
  set sum_x  0
  set sum_y  0
  set loads  [clock_loads $root]
  foreach pin $loads {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    set reach [expr {max($reach, abs($x - $pad_x) + abs($y - $pad_y))}]
    incr sum_x $x
    incr sum_y $y
  }
  if {$reach < $trunk_length * $dbu} {
    continue
  }
  set tap_x [expr {$sum_x / double([llength $loads]) / $dbu}]
  set tap_y [expr {$sum_y / double([llength $loads]) / $dbu}]

  set x [expr {min(max($pad_x, [$core xMin] + $inset), [$core xMax] - $inset)}]
  set y [expr {min(max($pad_y, [$core yMin] + $inset), [$core yMax] - $inset)}]
  insert_buffer -buffer_cell $trunk_cell -net $root \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name clkbuf_trunk
  set trunk [clock_output_net [lindex [clock_loads $root] 0]]
  insert_buffer -buffer_cell $trunk_cell -net $trunk -location [list $tap_x $tap_y] \
    -buffer_name clkbuf_tap
  utl::info FLW 949 [format "%-8s trunk buffer at the pad, tap at (%.0f, %.0f) um, %.0f um to the farthest root" \
    [get_name $clock] $tap_x $tap_y [expr {$reach / double($dbu)}]]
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

# The buffer that drives a net, if it is a buffer
proc parent_buffer {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal 0]} {
      set inst [$iterm getInst]
      if {[[$inst getMaster] getType] eq "CORE" && [string match *buf* [[$inst getMaster] getName]]} {
        return $inst
      }
    }
  }
  return ""
}

set near_leaf 150.0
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

  # The copy stands just outside the macro edge that carries the pins
  set macro [[lindex $iterms 0] getInst]
  set clearance [expr {25 * $dbu}]
  if {$pin_y - [[$macro getBBox] yMin] < [[$macro getBBox] yMax] - $pin_y} {
    set copy_y [expr {[[$macro getBBox] yMin] - $clearance}]
  } else {
    set copy_y [expr {[[$macro getBBox] yMax] + $clearance}]
  }

  # Leaves that a straight route to the copy's place can reach come first:
  # one across a macro would reach it only round the macro's end.
  set ranked {}
  foreach leaf [dict get $leaf_buffers $clock] {
    set box [$leaf getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    lappend ranked [list [macro_blocked $x $y $pin_x $copy_y] $distance $leaf]
  }
  # The copy joins the parent net of a leaf near its place, unblocked, with
  # room; else the net one level up of such a leaf, where the copy comes one
  # buffer early and branch balancing below lifts it; else the parent net of
  # the nearest leaf with room.
  set ranked [lsort -integer -index 0 [lsort -real -index 1 $ranked]]
  set chosen ""
  foreach level {parent upper any} {
    foreach candidate $ranked {
      lassign $candidate blocked distance leaf
      if {$level ne "any" && ($blocked || $distance > $near_leaf * $dbu)} {
        continue
      }
      set parent [[signal_pin $leaf 1] getNet]
      if {$level eq "upper"} {
        set upper [parent_buffer $parent]
        if {$upper eq ""} {
          continue
        }
        set parent [[signal_pin $upper 1] getNet]
      }
      if {[load_count $parent] < $max_fanout} {
        set chosen $leaf
        break
      }
    }
    if {$chosen ne ""} {
      break
    }
  }
  if {$chosen eq ""} {
    utl::error FLW 944 "No leaf buffer of $clock has a parent with room for $sram"
  }

  set copy [odb::dbInst_create $block [$chosen getMaster] "clkbuf_sram_[incr copy_count]"]
  set net  [odb::dbNet_create $block "clknet_sram_$copy_count"]
  $net setSigType CLOCK
  [signal_pin $copy 1] connect $parent
  [signal_pin $copy 0] connect $net
  foreach iterm $iterms {
    $iterm connect $net
  }
  $copy setLocation $pin_x $copy_y
  $copy setPlacementStatus PLACED
  utl::info FLW 945 [format "%-50s %-8s copy of %-34s %6.1f um from the pins%s%s" \
    $sram $clock [$chosen getName] [expr {$distance / double($dbu)}] \
    [expr {$parent eq [[signal_pin $chosen 1] getNet] ? "" : ", one level up"}] \
    [expr {$blocked ? ", round a macro" : ""}]]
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
# a window below its latest sink. The tree's routes change by up to 0.2 ns
# between global and detailed routing, so the window is 0.2 ns here, and the
# ECO balances the routed tree again.
set balance_window 0.20
set balance_cell   sg13g2_buf_2
set balance_stage  0.11
set balance_count  0

foreach clock [lsort -unique [lmap entry $::sram_clock_pins {lindex $entry 2}]] {
  set root [clock_root $clock]
  array unset ::arrival_cache
  set target [lindex [arrival_range $root] 1]

  for {set pass 1} {$pass <= 4} {incr pass} {
    array unset ::arrival_cache
    set span   [arrival_range $root]
    set points [balance_points $root $target $balance_window $balance_stage]
    set padded 0
    if {[llength $points] > 0} {
      global_route -start_incremental
      set padded [insert_balance $points $balance_cell]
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
