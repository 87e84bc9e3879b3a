# ============================================================================
# scan_replace.tcl    Scan flop replacement before the power grid
# ============================================================================

# scan_replace crashes on this kit once the power grid exists, so it runs at
# the end of the floorplan step.
set_dft_config -max_chains 4 -clock_mixing no_mix
scan_replace

# ----------------------------------------------------------------------------
# Scan enable and scan data until the chains are stitched
# ----------------------------------------------------------------------------
# scan_replace leaves SCE and SCD open. Every SCE joins the scan enable from its
# pad now, and each SCD takes its own flop's Q, so the netlist works with
# scan_en low before the chains exist.
set block  [ord::get_db_block]
set enable_pin [[$block findInst u_pad_scan_en] findITerm p2c]
set enable [$enable_pin getNet]
if {$enable eq "NULL"} {
  set enable [odb::dbNet_create $block scan_enable]
  $enable_pin connect $enable
}

set scan_flops 0
set plain_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^sg13g2_df} $master]} {
    incr plain_flops
    continue
  }
  if {![regexp {^sg13g2_sdf} $master]} {
    continue
  }
  incr scan_flops
  [$inst findITerm SCE] connect $enable

  set output [$inst findITerm Q]
  if {[$output getNet] eq "NULL"} {
    $output connect [odb::dbNet_create $block "[$inst getName]_scan_q"]
  }
  [$inst findITerm SCD] connect [$output getNet]
}
utl::info FLW 921 "Scan flops $scan_flops, flops left without scan $plain_flops"
