# ============================================================================
# antenna_margin.tcl    A ratio margin for every antenna check and repair
# ============================================================================
# OpenROAD's antenna checker and the kit's antenna deck measure the same
# ratios from different data: the checker takes each gate's area from the
# cells' LEF and each wire's area from the routing database, the deck measures
# both in the GDS. On this chip's nets nearest the limit the deck reads up to
# 0.5% more than the checker, so a net that the checker passes just under the
# limit can reach the GDS over it. repair_antennas -ratio_margin lowers only
# the per-layer ratios, which bind on the vias here, not the cumulative ratio
# of the metal layers, which binds on the wires.
#
# So every stage that checks or repairs antennas (global route, detailed
# route, post-route ECO) runs with the technology's antenna ratios lowered by
# ANTENNA_RATIO_MARGIN percent: antenna_margin_apply before the stage's first
# check, antenna_margin_restore before the stage writes its database. The
# ratios are set from the technology LEF each time, never from the database,
# so no stage compounds them, and every written database holds the kit's own
# ratios, which sign-off's antenna check reads.

# The antenna ratios of each layer in the technology LEF: a dict from layer
# name to a dict with any of PAR and CAR (a ratio) and DIFFPAR and DIFFCAR (a
# list of diffusion areas and a list of ratios). Any other antenna statement
# stops the stage, since the margin would not reach it.
proc antenna_margin_lef_rules {lef} {
  set rules [dict create]
  set layer ""
  set fh [open $lef]
  foreach line [split [read $fh] "\n"] {
    set line [string trim [regsub {#.*} $line ""]]
    if {[regexp {^LAYER\s+(\S+)$} $line -> name]} {
      set layer $name
    } elseif {[regexp {^END\s+(\S+)$} $line -> name] && $name eq $layer} {
      set layer ""
    } elseif {[regexp {^(ANTENNA\w+)\s+(.*?)\s*;$} $line -> keyword value]} {
      if {$layer eq ""} {
        utl::error FLW 980 "antenna statement outside a layer in $lef: $line"
      }
      switch -- $keyword {
        ANTENNAMODEL {
          if {$value ne "OXIDE1"} {
            utl::error FLW 980 "antenna model $value on $layer in $lef: only OXIDE1 is handled"
          }
        }
        ANTENNAAREARATIO    { dict set rules $layer PAR $value }
        ANTENNACUMAREARATIO { dict set rules $layer CAR $value }
        ANTENNADIFFAREARATIO -
        ANTENNACUMDIFFAREARATIO {
          set key [expr {$keyword eq "ANTENNADIFFAREARATIO" ? "DIFFPAR" : "DIFFCAR"}]
          if {[string is double -strict $value]} {
            dict set rules $layer $key [list {0} [list $value]]
          } elseif {[regexp {^PWL\s*\((.*)\)$} $value -> points]} {
            set areas {}
            set ratios {}
            foreach {area ratio} [regexp -all -inline {[-0-9.eE+]+} $points] {
              lappend areas $area
              lappend ratios $ratio
            }
            dict set rules $layer $key [list $areas $ratios]
          } else {
            utl::error FLW 980 "unread antenna value on $layer in $lef: $line"
          }
        }
        default {
          utl::error FLW 980 "antenna statement $keyword on $layer in $lef is not handled"
        }
      }
    }
  }
  close $fh
  return $rules
}

# Sets every layer's scalar antenna ratios to the LEF's times factor. The
# ratios that depend on the diffusion joined to a gate (PWL) stay as the LEF
# gives them, since no Tcl binding sets a PWL: on this kit they equal the
# scalar ratio below a step of diffusion area (0.16 um2) and rise far above it
# from there, where the kit's deck gives the gate full credit. So the margin
# reaches every gate as long as no pin in the design has diffusion below the
# step, which is checked here on every LEF the flow reads.
proc antenna_margin_set {factor} {
  set tech [[ord::get_db] getTech]
  set rules [antenna_margin_lef_rules $::env(TECH_LEF)]
  set step ""
  set count 0
  dict for {name rule} $rules {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} {
      utl::error FLW 980 "layer $name of the technology LEF is not in the database"
    }
    if {![$layer hasDefaultAntennaRule]} {
      utl::error FLW 980 "layer $name has no antenna rule in the database"
    }
    set model [$layer getDefaultAntennaRule]
    dict for {key value} $rule {
      switch -- $key {
        PAR { $model setPAR [expr {$value * $factor}] }
        CAR { $model setCAR [expr {$value * $factor}] }
        DIFFPAR - DIFFCAR {
          lassign $value areas ratios
          foreach area $areas ratio $ratios {
            if {$ratio > [lindex $ratios 0]} {
              if {$step eq "" || $area < $step} {
                set step $area
              }
              break
            }
          }
          continue
        }
      }
      incr count
    }
  }
  if {$step ne ""} {
    foreach lef [list $::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS)] {
      set fh [open $lef]
      set areas [regexp -all -inline {ANTENNADIFFAREA\s+([0-9.eE+-]+)} [read $fh]]
      close $fh
      foreach {- area} $areas {
        if {$area > 0 && $area < $step} {
          utl::error FLW 980 "$lef has a pin with $area um2 of diffusion, below the step of\
            $step um2 in the technology's diffusion-dependent antenna ratios, which the margin does not lower"
        }
      }
    }
  }
  return $count
}

proc antenna_margin_apply {} {
  set margin $::env(ANTENNA_RATIO_MARGIN)
  if {![string is double -strict $margin] || $margin < 0 || $margin >= 100} {
    utl::error FLW 980 "ANTENNA_RATIO_MARGIN must be a percentage from 0 to under 100, not '$margin'"
  }
  set count [antenna_margin_set [expr {1.0 - $margin / 100.0}]]
  utl::info FLW 981 "antenna ratios lowered by $margin% for this stage's checks and repairs ($count ratios)"
}

proc antenna_margin_restore {} {
  set count [antenna_margin_set 1.0]
  utl::info FLW 982 "antenna ratios set back to the technology LEF's ($count ratios)"
}
