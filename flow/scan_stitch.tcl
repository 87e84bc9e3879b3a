# ============================================================================
# scan_stitch.tcl    Four scan chains stitched by location after placement
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# ----------------------------------------------------------------------------
# Clock domain of every scan flop
# ----------------------------------------------------------------------------
# A clock pin is followed back through buffers, inverters and clock gates to
# its pad. Hooks are sourced inside a procedure, so the cache is global.
array unset ::clock_root_of_net
proc clock_root {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  set key [$net getName]
  if {[info exists ::clock_root_of_net($key)]} {
    return $::clock_root_of_net($key)
  }
  set root ""
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    switch -regexp -- [[$inst getMaster] getName] {
      {^sg13g2_slgcp} { set root [clock_root [$inst findITerm CLK]] }
      {^sg13g2_(buf|inv)_} { set root [clock_root [$inst findITerm A]] }
      default { set root [$inst getName] }
    }
  }
  set ::clock_root_of_net($key) $root
  return $root
}

set domain_of_pad [dict create u_pad_core_clk core u_pad_io_clk io]
set scan_flops {}
foreach inst [$block getInsts] {
  if {![regexp {^sg13g2_sdf} [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  if {![dict exists $domain_of_pad $root]} {
    utl::error FLW 1011 "Scan flop [$inst getName] is clocked from '$root', not from a clock pad"
  }
  set domain([$inst getName]) [dict get $domain_of_pad $root]
  lappend scan_flops $inst
}

# ----------------------------------------------------------------------------
# Synchronizer pairs
# ----------------------------------------------------------------------------
# A synchronizer's first stage is followed in its chain by its own second
# stage, whose data input is on the first stage's output already. The first
# stage's output then gains no other load, and no chain ends on it.
set second_of [dict create]
foreach inst $scan_flops {
  if {![regexp {\.stage1_q(\\?\[\d+\\?\])?\$} [$inst getName]]} {
    continue
  }
  set seconds {}
  foreach term [[[$inst findITerm Q] getNet] getITerms] {
    set load [$term getInst]
    if {[[$term getMTerm] getName] eq "D" && [regexp {^sg13g2_sdf} [[$load getMaster] getName]]} {
      lappend seconds $load
    }
  }
  if {[llength $seconds] != 1 || $domain([$inst getName]) ne $domain([[lindex $seconds 0] getName])} {
    utl::error FLW 1012 "First stage [$inst getName] has no single second stage in its domain"
  }
  dict set second_of [$inst getName] [lindex $seconds 0]
  set is_second([[lindex $seconds 0] getName]) 1
}

# Units of one flop, or of a first stage and its second, at the first's place
set units [dict create core {} io {}]
foreach inst $scan_flops {
  set name [$inst getName]
  if {[info exists is_second($name)]} {
    continue
  }
  set flops [list $inst]
  if {[dict exists $second_of $name]} {
    lappend flops [dict get $second_of $name]
  }
  lassign [$inst getLocation] x y
  dict lappend units $domain($name) [list $x $y $flops]
}

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------
# The core flops are cut into three bands from north to south, of equal length
# within one synchronizer pair, for chains 0 to 2. Each band, and the I/O
# flops of chain 3, run in columns from west to east, down one column and up
# the next, starting on the side of the chain's scan input pad.
set column_pitch [expr {round(20.0 * $dbu)}]

proc column_order {units start_north column_pitch x0} {
  set keyed {}
  foreach unit $units {
    lassign $unit x y flops
    set column [expr {($x - $x0) / $column_pitch}]
    set downward [expr {($column % 2 == 0) == $start_north}]
    set along [expr {$downward ? 10000000 - $y : $y}]
    lappend keyed [list [expr {$column * 10000000 + $along}] $flops]
  }
  set order {}
  foreach entry [lsort -integer -index 0 $keyed] {
    lappend order {*}[lindex $entry 1]
  }
  return $order
}

set core_units [lsort -integer -decreasing -index 1 [dict get $units core]]
set core_count 0
foreach unit $core_units {
  incr core_count [llength [lindex $unit 2]]
}
set band_units(0) {}
set band_units(1) {}
set band_units(2) {}
set band  0
set count 0
foreach unit $core_units {
  if {$band < 2 && $count >= ($band + 1) * $core_count / 3.0} {
    incr band
  }
  lappend band_units($band) $unit
  incr count [llength [lindex $unit 2]]
}
set chain_units [list 0 $band_units(0) 1 $band_units(1) 2 $band_units(2) 3 [dict get $units io]]

set chain_order [dict create]
dict for {chain members} $chain_units {
  set pad_box   [[$block findInst u_pad_scan_in_$chain] getBBox]
  set from_north [expr {[$pad_box yMin] >= [$core yMax]}]
  dict set chain_order $chain [column_order $members $from_north $column_pitch [$core xMin]]
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------
set test_mode [[[$block findInst u_pad_test_mode] findITerm p2c] getNet]
set gate_master [[ord::get_db] findMaster sg13g2_and2_1]
set rows [$block getRows]
set site_width [[[lindex $rows 0] getSite] getWidth]

dict for {chain flops} $chain_order {
  set input_pin [[$block findInst u_pad_scan_in_$chain] findITerm p2c]
  set previous  [$input_pin getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in_$chain"]
    $input_pin connect $previous
  }
  foreach flop $flops {
    set scan_input [$flop findITerm SCD]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$flop findITerm Q] getNet]
  }

  # The RTL drives each scan output pad from a tie cell. That cell gives way to
  # the gate that holds the output low outside test mode.
  set output_pin [[$block findInst u_pad_scan_out_$chain] findITerm c2p]
  set output_net [$output_pin getNet]
  set driver [$output_net getFirstOutput]
  if {$driver eq "NULL" || ![regexp {^sg13g2_tie} [[[$driver getInst] getMaster] getName]] ||
      [llength [$output_net getITerms]] != 2} {
    utl::error FLW 1013 "scan_out\[$chain\] is not driven by the RTL's tie cell alone"
  }
  set tie [$driver getInst]
  odb::dbInst_destroy $tie

  set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$chain"]
  [$gate findITerm A] connect $test_mode
  [$gate findITerm B] connect $previous
  [$gate findITerm X] connect $output_net

  # The gate goes to the free row site nearest the pad's core pin
  set pin_box [$output_pin getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set gate_width [$gate_master getWidth]
  set best {}
  foreach row $rows {
    set box [$row getBBox]
    set x [expr {min(max($pin_x, [$box xMin]), [$box xMax] - $gate_width)}]
    set x [expr {[$box xMin] + ($x - [$box xMin]) / $site_width * $site_width}]
    set y [$box yMin]
    set distance [expr {abs($x - $pin_x) + abs($y + [$box dy] / 2 - $pin_y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $x $y [$row getOrient]]
    }
  }
  lassign $best distance x y orient
  $gate setLocation $x $y
  $gate setOrient $orient
  $gate setPlacementStatus PLACED

  set first [[lindex $flops 0] getName]
  set last  [[lindex $flops end] getName]
  utl::info FLW 1014 [format "Chain %d: %d %s flops, %s to %s, gate %.0f um from its pad" \
    $chain [llength $flops] $domain($first) $first $last [expr {$distance / double($dbu)}]]
}

# ----------------------------------------------------------------------------
# Chain order for the flush simulation
# ----------------------------------------------------------------------------
set order_file [file join $::env(RESULTS_DIR) scan_chains.txt]
set handle [open $order_file w]
puts $handle "# scan_chains.txt    Scan chain order, written by flow/scan_stitch.tcl"
puts $handle "# A chain line gives the chain, its ports, its clock and its length. The"
puts $handle "# flops follow from scan input to scan output, as named in the netlist."
dict for {chain flops} $chain_order {
  set clock [expr {$chain == 3 ? "io_clk" : "core_clk"}]
  puts $handle "chain $chain scan_in\[$chain\] scan_out\[$chain\] $clock [llength $flops]"
  foreach flop $flops {
    puts $handle [string map {\\ {}} [$flop getName]]
  }
}
close $handle
utl::info FLW 1015 "[llength $scan_flops] scan flops in four chains, order in $order_file"
