# ============================================================================
# spares.tcl    Spare-cell groups after global placement
# ============================================================================

# Groups of spare cells are placed where a later fix in metal and vias can
# reach them: two along each bank channel, one in each third of a FIFO
# channel, and in the spine and the south logic as many as cover every logic
# cell within the covering radius (flow/spare_groups.py, PLYWOOD-BDD Design
# Plan, section 11). The kinds and counts of each group type are those of
# flow/spares.txt.
#
# Every input of a spare is tied low through tie cells of the group, at most
# eight inputs each (the Liberty fanout limit). Combinational spares and their
# ties are don't-touch, so that no repair, resize or buffer removal changes
# them; their outputs stay open. Spare flip-flops join their domain as any
# other scan flop: clock on the domain's clock net ahead of the tree, reset and
# scan enable on the nets of the nearest flop of the domain, D tied and the
# scan input on their own output until scan_stitch.tcl, which runs next,
# stitches them into the chains. They are left free for the tree builder and
# the repairs. The detailed placement of the next step legalizes the groups.

set block     [ord::get_db_block]
set dbu       [$block getDbUnitsPerMicron]
set core      [$block getCoreArea]
set flow_dir  [file dirname [file normalize [info script]]]
set kinds_file  $flow_dir/spares.txt
set layout_file [file join $::env(RESULTS_DIR) spare_layout.json]
set groups_file [file join $::env(RESULTS_DIR) spare_groups.txt]
set tie_fanout  8

proc um {value} {
  return [format %.3f [expr {$value / double($::spare_dbu)}]]
}
set ::spare_dbu $dbu

# ----------------------------------------------------------------------------
# Layout for the group places
# ----------------------------------------------------------------------------
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    lappend macros [format {{"name": "%s", "box": [%s, %s, %s, %s], "orient": "%s"}} \
      [string map {\\ \\\\} [$inst getName]] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] \
      [um [$box yMax]] [$inst getOrient]]
    continue
  }
  if {[$master getType] ne "CORE" || [regexp {^sg13g2_(fill|decap|tie|antenna)} [$master getName]]} {
    continue
  }
  lappend cells "\[[um [expr {([$box xMin] + [$box xMax]) / 2}]], [um [expr {([$box yMin] + [$box yMax]) / 2}]]\]"
}
# The scan stitch, which runs next, puts a gate at the row site nearest each
# scan output pad's core pin, so those places are covered too.
foreach inst [$block getInsts] {
  if {![regexp {^u_pad_scan_out_\d+$} [$inst getName]] || ![[$inst getMaster] isPad]} {
    continue
  }
  set box [[$inst findITerm c2p] getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax])}]
  lappend cells "\[[um $x], [um $y]\]"
}
set handle [open $layout_file w]
puts $handle [format {{"core": [%s, %s, %s, %s], "macros": [%s], "cells": [%s]}} \
  [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]] \
  [join $macros ", "] [join $cells ", "]]
close $handle
exec python3 $flow_dir/spare_groups.py --layout $layout_file --kinds $kinds_file --out $groups_file >@ stdout

# ----------------------------------------------------------------------------
# Kinds of each group type
# ----------------------------------------------------------------------------
set kind_order {}
set handle [open $kinds_file]
while {[gets $handle line] >= 0} {
  if {[regexp {^#\s+kind\s+cell\s+(.*)$} $line -> names]} {
    set types $names
    continue
  }
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  set fields [regexp -all -inline {\S+} $line]
  lassign $fields kind cell
  lappend kind_order $kind
  set kind_cell($kind) $cell
  foreach type $types count [lrange $fields 2 end] {
    set kind_count($type,$kind) $count
  }
}
close $handle

# ----------------------------------------------------------------------------
# Domain nets
# ----------------------------------------------------------------------------
# Clock: the net of each clock pad's core-side output, the root that the tree
# builder starts from. Reset and scan enable: the nets on the pins of the
# nearest scan flop of the domain on the domain's reset.
proc spare_root {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

set clock_net(core) [[[$block findInst u_pad_core_clk] findITerm p2c] getNet]
set clock_net(io)   [[[$block findInst u_pad_io_clk] findITerm p2c] getNet]
# The domain's synchronized reset is the root that most of its flops share:
# the reset synchronizer's output, behind the gate that holds it during scan
# shift in the core domain.
foreach dom {core io} {
  set flops_on($dom) {}
}
foreach inst [$block getInsts] {
  if {![regexp {^sg13g2_sdf} [[$inst getMaster] getName]]} {
    continue
  }
  foreach dom {core io} {
    if {[[$inst findITerm CLK] getNet] eq $clock_net($dom)} {
      set root [spare_root [[$inst findITerm RESET_B] getNet]]
      lassign [$inst getLocation] x y
      lappend flops_on($dom) [list $x $y $inst $root]
      incr root_count($dom,$root)
    }
  }
}
foreach dom {core io} {
  set reset_root($dom) ""
  set most 0
  foreach key [array names root_count $dom,*] {
    if {$root_count($key) > $most} {
      set most $root_count($key)
      set reset_root($dom) [string range $key [string length $dom,] end]
    }
  }
  set domain_flops($dom) {}
  foreach entry $flops_on($dom) {
    if {[lindex $entry 3] eq $reset_root($dom)} {
      lappend domain_flops($dom) [lrange $entry 0 2]
    }
  }
  if {$clock_net($dom) eq "NULL" || [llength $domain_flops($dom)] == 0} {
    utl::error FLW 1101 "No $dom flop on the clock pad's net with the domain's reset"
  }
  utl::info FLW 1103 "Spare $dom flops: clock [$clock_net($dom)  getName], reset from\
    $reset_root($dom) ([llength $domain_flops($dom)] flops)"
}

proc nearest_flop {flops x y} {
  set best ""
  foreach entry $flops {
    lassign $entry fx fy inst
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $inst]
    }
  }
  return [lindex $best 1]
}

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------
set rows [$block getRows]
set site_width [[[lindex $rows 0] getSite] getWidth]
set row_height [[[lindex $rows 0] getSite] getHeight]
set tie_master [[ord::get_db] findMaster sg13g2_tielo]

# Orientation of the row at each height
foreach row $rows {
  set row_orient([[$row getBBox] yMin]) [$row getOrient]
}

set all_untouched {}
set group_count 0
set cell_count 0
set tie_count 0
set area 0
set handle [open $groups_file]
while {[gets $handle line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  lassign $line group region type x_um y_um
  incr group_count
  set x [expr {round($x_um * $dbu)}]
  set y [expr {round($y_um * $dbu)}]

  # Cells of the group in kind order, then the ties they need
  set members {}
  set inputs {}
  set untouched {}
  foreach kind $kind_order {
    set master [[ord::get_db] findMaster $kind_cell($kind)]
    for {set index 0} {$index < $kind_count($type,$kind)} {incr index} {
      set inst [odb::dbInst_create $block $master "spare_${group}_${kind}_$index"]
      lappend members $inst
      if {[regexp {^sdf(core|io)$} $kind -> dom]} {
        set near [nearest_flop $domain_flops($dom) $x $y]
        [$inst findITerm CLK] connect $clock_net($dom)
        [$inst findITerm RESET_B] connect [[$near findITerm RESET_B] getNet]
        [$inst findITerm SCE] connect [[$near findITerm SCE] getNet]
        set q [odb::dbNet_create $block "spare_${group}_${kind}_${index}_q"]
        [$inst findITerm Q] connect $q
        [$inst findITerm SCD] connect $q
        lappend inputs [$inst findITerm D]
        continue
      }
      lappend untouched $inst
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
          lappend inputs [$inst findITerm [$mterm getName]]
        }
      }
    }
  }
  set ties [expr {([llength $inputs] + $tie_fanout - 1) / $tie_fanout}]
  for {set index 0} {$index < $ties} {incr index} {
    set tie [odb::dbInst_create $block $tie_master "spare_${group}_tie_$index"]
    set net [odb::dbNet_create $block "spare_${group}_tie_${index}_lo"]
    [$tie findITerm L_LO] connect $net
    foreach iterm [lrange $inputs [expr {$index * $tie_fanout}] [expr {($index + 1) * $tie_fanout - 1}]] {
      $iterm connect $net
    }
    $net setDoNotTouch 1
    lappend members $tie
    lappend untouched $tie
    incr tie_count
  }

  lappend all_untouched {*}$untouched

  # Three rows of about equal width, centred on the group's place
  set width 0
  foreach inst $members {
    incr width [[$inst getMaster] getWidth]
    incr area [expr {[[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
  }
  set row_width [expr {$width / 3}]
  set base_y [expr {[$core yMin] + (($y - [$core yMin]) / $row_height - 1) * $row_height}]
  set left [expr {[$core xMin] + (($x - $row_width / 2 - [$core xMin]) / $site_width) * $site_width}]
  set row 0
  set cursor $left
  foreach inst $members {
    if {$cursor - $left >= $row_width && $row < 2} {
      incr row
      set cursor $left
    }
    set row_y [expr {$base_y + $row * $row_height}]
    $inst setLocation $cursor $row_y
    if {[info exists row_orient($row_y)]} {
      $inst setOrient $row_orient($row_y)
    }
    $inst setPlacementStatus PLACED
    incr cursor [[$inst getMaster] getWidth]
  }
  incr cell_count [llength $members]
}
close $handle

# Supplies first: global_connect leaves don't-touch cells alone
global_connect
foreach inst $all_untouched {
  $inst setDoNotTouch 1
}

utl::info FLW 1102 [format "Spares: %d groups, %d cells (%d ties), %.0f um2, places in %s" \
  $group_count $cell_count $tie_count [expr {$area / double($dbu) / $dbu}] $groups_file]
