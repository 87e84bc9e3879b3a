# ============================================================================
# antenna_margin_check.tcl    The antenna margin on the kit's LEFs alone
# ============================================================================
# Reads the technology and cell LEFs given by TECH_LEF, SC_LEF and
# ADDITIONAL_LEFS, applies ANTENNA_RATIO_MARGIN and checks every scalar ratio
# of the technology against the LEF's less the margin, then restores and
# checks them against the LEF's own. Prints 'antenna-margin: PASS' only when
# all ratios match; antenna_margin.tcl stops with FLW-0980 on a LEF it cannot
# serve.
source [file join [file dirname [file normalize [info script]]] antenna_margin.tcl]
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
set tech [[ord::get_db] getTech]
set rules [antenna_margin_lef_rules $::env(TECH_LEF)]

proc compare {rules factor} {
  set tech [[ord::get_db] getTech]
  set compared 0
  dict for {name rule} $rules {
    set model [[$tech findLayer $name] getDefaultAntennaRule]
    foreach key {PAR CAR} {
      if {![dict exists $rule $key]} {
        continue
      }
      set want [expr {[dict get $rule $key] * $factor}]
      set have [$model get$key]
      if {abs($have - $want) > 1e-6} {
        puts "antenna-margin: FAIL, $name $key is $have, not $want"
        exit 1
      }
      incr compared
    }
  }
  if {$compared == 0} {
    puts "antenna-margin: FAIL, no ratio compared"
    exit 1
  }
  return $compared
}

antenna_margin_apply
set lowered [compare $rules [expr {1.0 - $::env(ANTENNA_RATIO_MARGIN) / 100.0}]]
antenna_margin_restore
set restored [compare $rules 1.0]
puts "antenna-margin: PASS, $lowered ratios lowered by $::env(ANTENNA_RATIO_MARGIN)% and $restored restored"
