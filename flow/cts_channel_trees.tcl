# ============================================================================
# cts_channel_trees.tcl    A clock tree of its own for each SRAM channel
# ============================================================================

# The SRAM columns stand flush with the core's west and east edges, so each
# channel between two stacked SRAMs is a pocket open only at its spine end.
# The tree builder places its branch points as if the core were empty: with
# the spares in (run 12) it fed the registers at the far end of the west
# channels from level-7 buffers in the south logic, about 1,100 um round the
# SRAM ends, and those registers came 0.6 ns after the rest of the tree.
# Before the tree is built, the registers of each channel are taken off the
# clock net and given a driver of their own at the channel's mouth, so that
# the builder makes a separate tree inside the channel and reaches the mouth
# from the spine like a clock gate. Branch balancing after the tree
# (post_cts.tcl) then lines the channel trees up with the rest.

set channel_clocks     {core_clk}
set channel_cell       sg13g2_buf_8
set channel_max_gap    200.0
set channel_min_sinks  8
set channel_inset      15.0
set channel_flush      5.0

# A clock gate inside a channel moves to the channel's mouth and stays on the
# root net. On the channel's driver it came one tree level late, and its own
# subtree then set the latest sinks of the core (banks 2, 3, 6 and 7).
set channel_gate_pattern sg13g2_*lgcp_*

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

proc channel_clock_root {clock} {
  set port  [get_full_name [get_property [get_clocks $clock] sources]]
  set bterm [[ord::get_db_block] findBTerm $port]
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isPad]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal 0]} {
          return [$out getNet]
        }
      }
    }
  }
  utl::error FLW 960 "No pad cell on the $clock port"
}

# ----------------------------------------------------------------------------
# Clock gate split
# ----------------------------------------------------------------------------
# A gate whose registers spread over much of the core gets a deep subtree of
# its own below it: the centroid unit's 643 registers span 0.8 x 1.3 mm and
# arrived up to 0.4 ns after the other gated branches. Such a gate is cloned,
# each copy with the same clock, enable and test inputs and a slice of the
# registers along the longer side, and stands at its slice's centre.
set split_min_sinks  400
set split_min_reach  1200.0
set split_slice      200

set split_count 0
foreach gate [$block getInsts] {
  set master [$gate getMaster]
  if {![string match $channel_gate_pattern [$master getName]]} {
    continue
  }
  set output ""
  foreach iterm [$gate getITerms] {
    if {[$iterm isOutputSignal 0]} {
      set output [$iterm getNet]
    }
  }
  if {$output eq ""} {
    continue
  }
  set sinks {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal 0]} {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $x $y $iterm]
    }
  }
  if {[llength $sinks] < $split_min_sinks} {
    continue
  }
  set xs [lmap sink $sinks {lindex $sink 0}]
  set ys [lmap sink $sinks {lindex $sink 1}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {($width + $height) < $split_min_reach * $dbu} {
    continue
  }
  set axis   [expr {$height > $width ? 1 : 0}]
  set sinks  [lsort -integer -index $axis $sinks]
  set pieces [expr {int(ceil([llength $sinks] / double($split_slice)))}]
  set size   [expr {int(ceil([llength $sinks] / double($pieces)))}]
  for {set piece 0} {$piece < $pieces} {incr piece} {
    set slice [lrange $sinks [expr {$piece * $size}] [expr {($piece + 1) * $size - 1}]]
    set sum_x 0
    set sum_y 0
    foreach sink $slice {
      incr sum_x [lindex $sink 0]
      incr sum_y [lindex $sink 1]
    }
    set centre_x [expr {$sum_x / [llength $slice]}]
    set centre_y [expr {$sum_y / [llength $slice]}]
    if {$piece == 0} {
      set copy $gate
    } else {
      set copy [odb::dbInst_create $block $master "[$gate getName]_split$piece"]
      set net  [odb::dbNet_create $block "[$output getName]_split$piece"]
      $net setSigType [$output getSigType]
      foreach iterm [$gate getITerms] {
        set pin [$copy findITerm [[$iterm getMTerm] getName]]
        if {[$iterm isOutputSignal 0]} {
          $pin connect $net
        } elseif {[$iterm getNet] ne "NULL" && [$iterm getNet] ne ""} {
          $pin connect [$iterm getNet]
        }
      }
      foreach sink $slice {
        set iterm [lindex $sink 2]
        $iterm disconnect
        $iterm connect $net
      }
      incr split_count
    }
    $copy setLocation $centre_x $centre_y
    $copy setPlacementStatus PLACED
  }
  utl::info FLW 973 [format "%s: %d registers over %.0f x %.0f um split into %d gates of up to %d" \
    [$gate getName] [llength $sinks] [expr {$width / double($dbu)}] [expr {$height / double($dbu)}] $pieces $size]
}
utl::info FLW 974 "$split_count clock gate copies"

# Channels: the gap between two macros stacked in one column with nothing
# between them, open at one end only. The mouth is the open end.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set channels {}
foreach lower $macros {
  set lb [$lower getBBox]
  set upper ""
  foreach other $macros {
    set ob [$other getBBox]
    if {$other eq $lower || [$ob yMin] < [$lb yMax]} {
      continue
    }
    if {min([$ob xMax], [$lb xMax]) - max([$ob xMin], [$lb xMin]) <= 0} {
      continue
    }
    if {$upper eq "" || [$ob yMin] < [[$upper getBBox] yMin]} {
      set upper $other
    }
  }
  if {$upper eq ""} {
    continue
  }
  set ub   [$upper getBBox]
  set x0   [expr {max([$ub xMin], [$lb xMin])}]
  set x1   [expr {min([$ub xMax], [$lb xMax])}]
  set y0   [$lb yMax]
  set y1   [$ub yMin]
  if {$y1 - $y0 > $channel_max_gap * $dbu} {
    continue
  }
  set flush [expr {$channel_flush * $dbu}]
  if {$x0 <= [$core xMin] + $flush && $x1 < [$core xMax] - $flush} {
    set mouth_x [expr {$x1 - $channel_inset * $dbu}]
  } elseif {$x1 >= [$core xMax] - $flush && $x0 > [$core xMin] + $flush} {
    set mouth_x [expr {$x0 + $channel_inset * $dbu}]
  } else {
    continue
  }
  lappend channels [list $x0 $y0 $x1 $y1 $mouth_x [$lower getName] [$upper getName]]
}

utl::info FLW 963 "[llength $channels] channels open at one end"
set channel_count 0
foreach clock $channel_clocks {
  set root [channel_clock_root $clock]
  foreach channel $channels {
    lassign $channel x0 y0 x1 y1 mouth_x lower upper
    set pins {}
    set gate_count 0
    foreach iterm [$root getITerms] {
      if {![$iterm isInputSignal 0]} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} {
        continue
      }
      set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {[get_property $pin is_register_clock]} {
        lappend pins $iterm
      } elseif {[string match $channel_gate_pattern [[[$iterm getInst] getMaster] getName]] &&
                [[$iterm getMTerm] getName] eq "CLK"} {
        set gate [$iterm getInst]
        $gate setLocation [expr {int($mouth_x)}] [expr {int(($y0 + $y1) / 2 + 10 * $dbu * (1 + $gate_count))}]
        $gate setPlacementStatus PLACED
        incr gate_count
      }
    }
    if {[llength $pins] < $channel_min_sinks} {
      continue
    }
    incr channel_count
    set name   "${clock}_channel_$channel_count"
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $channel_cell] "clkbuf_$name"]
    set net    [odb::dbNet_create $block "clknet_$name"]
    $net setSigType CLOCK
    foreach iterm [$buffer getITerms] {
      if {[$iterm isInputSignal 0]} {
        $iterm connect $root
      } elseif {[$iterm isOutputSignal 0]} {
        $iterm connect $net
      }
    }
    foreach iterm $pins {
      $iterm disconnect
      $iterm connect $net
    }
    $buffer setLocation [expr {int($mouth_x)}] [expr {int(($y0 + $y1) / 2)}]
    $buffer setPlacementStatus PLACED
    utl::info FLW 961 [format "%-8s channel %d between %s and %s: %d sinks on clkbuf_%s, %d clock gates moved to the mouth" \
      $clock $channel_count $lower $upper [llength $pins] $name $gate_count]
  }
}
utl::info FLW 962 "$channel_count channel trees"
