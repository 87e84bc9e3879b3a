# ============================================================================
# macro_place.tcl    SRAM placement in two columns around the spine
# ============================================================================

set sram_master    RM_IHPSG13_2P_256x32_c2_bm_bist
set fifo_channel   100.0
set bank_channel   100.0
set back_gap        20.0

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]

set site       [lindex [[lindex [$block getRows] 0] getSite] 0]
set site_width [expr {[$site getWidth]  / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

# ----------------------------------------------------------------------------
# Slots
# ----------------------------------------------------------------------------
# Each column holds, from north to south, a FIFO with its pins down, then two
# facing bank pairs. A pair is a bank with pins down over a channel and one with
# pins up below it, and the two pairs meet back to back. The east column is the
# mirror image of the west one.
set slots [dict create \
  hit_fifo  {west 0 south} peak_fifo {east 0 south} \
  bank0     {west 1 south} bank4     {east 1 south} \
  bank1     {west 2 north} bank5     {east 2 north} \
  bank2     {west 3 south} bank6     {east 3 south} \
  bank3     {west 4 north} bank7     {east 4 north}]
set gap_below_row [list $fifo_channel $bank_channel $back_gap $bank_channel]
set orientations  [dict create \
  {west south} R0 {west north} MX {east south} MY {east north} R180]

# ----------------------------------------------------------------------------
# Find the SRAMs
# ----------------------------------------------------------------------------
set srams [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  set name [$inst getName]
  if {[regexp {u_hit_fifo} $name]} {
    set role hit_fifo
  } elseif {[regexp {u_peak_fifo} $name]} {
    set role peak_fifo
  } elseif {[regexp {gen_bank\D*(\d+)} $name -> number]} {
    set role bank$number
  } else {
    utl::error FLW 911 "SRAM $name has no slot in the floorplan"
  }
  if {[dict exists $srams $role]} {
    utl::error FLW 912 "SRAMs [dict get $srams $role] and $name claim slot $role"
  }
  dict set srams $role $inst
}
if {[dict size $srams] != [dict size $slots]} {
  utl::error FLW 913 "Found SRAMs [dict keys $srams], expected [dict keys $slots]"
}

# ----------------------------------------------------------------------------
# Place
# ----------------------------------------------------------------------------
set master [[dict get $srams hit_fifo] getMaster]
set macro_width  [expr {[$master getWidth]  / double($dbu)}]
set macro_height [expr {[$master getHeight] / double($dbu)}]

# Row bottoms snap down to the standard cell rows, so every gap is at least
# its nominal width.
set row_bottom {}
set top $core_uy
foreach gap [concat $gap_below_row 0] {
  set y [expr {$core_ly + floor(($top - $macro_height - $core_ly) / $row_height) * $row_height}]
  lappend row_bottom $y
  set top [expr {$y - $gap}]
}

dict for {role slot} $slots {
  lassign $slot column row pins
  set inst [dict get $srams $role]

  if {$column eq "west"} {
    set x $core_lx
  } else {
    set x [expr {$core_lx + floor(($core_ux - $macro_width - $core_lx) / $site_width) * $site_width}]
  }
  set y [lindex $row_bottom $row]

  place_macro -macro_name [$inst getName] -location [list $x $y] \
    -orientation [dict get $orientations [list $column $pins]]
  $inst setPlacementStatus FIRM
  utl::info FLW 914 [format "%-9s %-50s %8.2f %8.2f %s" $role [$inst getName] $x $y [$inst getOrient]]
}

# ----------------------------------------------------------------------------
# Blockages between macro backs
# ----------------------------------------------------------------------------
foreach {upper lower} {bank1 bank2 bank5 bank6} {
  set upper_box [[dict get $srams $upper] getBBox]
  set lower_box [[dict get $srams $lower] getBBox]
  create_blockage -region [list \
    [expr {[$upper_box xMin] / double($dbu)}] [expr {[$lower_box yMax] / double($dbu)}] \
    [expr {[$upper_box xMax] / double($dbu)}] [expr {[$upper_box yMin] / double($dbu)}]]
}
