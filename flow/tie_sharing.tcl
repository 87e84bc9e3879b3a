# ============================================================================
# tie_sharing.tcl    Shared tie cells along the SRAM pin rows
# ============================================================================

# The flow gives every constant input its own tie cell, so the SRAMs' unused
# BIST inputs, byte masks and delay pins took about 2,550 of them. Neighbouring
# pins on one SRAM edge with the same constant share one tie cell here, up to
# the Liberty fanout limit and within a short span, and the spare ties go.
set block         [ord::get_db_block]
set dbu           [$block getDbUnitsPerMicron]
set share_fanout  8
set share_span    [expr {30 * $dbu}]

set groups [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^sg13g2_tie(hi|lo)$} $master]} {
    continue
  }
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal 0]} {
      set output $iterm
    }
  }
  set net [$output getNet]
  if {$net eq "NULL"} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {$iterm ne $output} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1 || [llength [$net getBTerms]] != 0} {
    continue
  }
  set load [lindex $loads 0]
  if {![[[$load getInst] getMaster] isBlock]} {
    continue
  }
  lassign [$load getAvgXY] found x y
  dict lappend groups [list [[$load getInst] getName] $master $y] [list $x $inst $load]
}

set kept    0
set removed 0
dict for {key members} $groups {
  set leader ""
  foreach member [lsort -integer -index 0 $members] {
    lassign $member x inst load
    if {$leader eq "" || $count == $share_fanout || $x - $start > $share_span} {
      set leader $inst
      set start  $x
      set count  1
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal 0]} {
          set shared [$iterm getNet]
        }
      }
      incr kept
      continue
    }
    set net [$load getNet]
    $load disconnect
    $load connect $shared
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr count
    incr removed
  }
}
utl::info FLW 960 "SRAM constant inputs share $kept tie cells, $removed removed"
