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

# Clock gates inside a channel hang on its driver too, or the builder feeds
# them round the SRAM ends like the registers above.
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
        lappend pins $iterm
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
    utl::info FLW 961 [format "%-8s channel %d between %s and %s: %d sinks, %d of them clock gates, on clkbuf_%s" \
      $clock $channel_count $lower $upper [llength $pins] $gate_count $name]
  }
}
utl::info FLW 962 "$channel_count channel trees"
