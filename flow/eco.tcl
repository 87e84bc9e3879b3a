# ============================================================================
# eco.tcl    Post-route setup, hold, SRAM slew and load repair
# ============================================================================

set base_dir    $::env(ECO_BASE)
set eco_round   $::env(ECO_ROUND)
set results_dir $::env(RESULTS_DIR)
set objects_dir $::env(OBJECTS_DIR)
set reports_dir $::env(REPORTS_DIR)
set_thread_count $::env(NUM_CORES)

set step_start [clock seconds]
proc step_done {name} {
  global step_start
  set now [clock seconds]
  utl::info FLW 961 [format "%-28s %5d s" $name [expr {$now - $step_start}]]
  set step_start $now
}

# ============================================================================
# Design, constraints and parasitics
# ============================================================================
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib_file $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib_file
  }
}

# The first round starts from the routed database of the flow. The second
# repairs setup, hold and the SRAM pins over their target on the first round's
# database, with its extraction.
if {$eco_round == 1} {
  set start_odb  $base_dir/6_final.odb
  set start_spef $base_dir/6_final.spef
} else {
  set start_odb  $results_dir/6_1_fill.odb
  set start_spef $objects_dir/6_eco_nominal.spef
}
read_db $start_odb

# The project SDC is read rather than the flow's copy of it, which carries
# the extra hold uncertainty that clock tree synthesis put on the SRAM clock
# pins. Hold is repaired here against the sign-off uncertainty of 0.05 ns.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# Parasitics per corner
# Sign-off scales the nominal extraction by corner: 12% more wire capacitance
# at the slow corner and 12% less at the fast one. The final report of the
# base run extracted the routed database with the platform rules, and that
# SPEF is read here with the same scales. Extraction is not run before the
# database is written, because it reorders the wires and drops the router's
# patches.
set corner_cap_scale {slow 1.12 fast 0.88}
proc read_corner_spefs {nominal_file prefix} {
  global corner_cap_scale objects_dir
  set channel [open $nominal_file r]
  set nominal [read $channel]
  close $channel
  dict for {corner scale} $corner_cap_scale {
    set spef_file $objects_dir/${prefix}_$corner.spef
    set channel [open $spef_file w]
    puts -nonewline $channel [regsub -line {^\*C_UNIT 1 PF$} $nominal "*C_UNIT $scale PF"]
    close $channel
    read_spef -corner $corner $spef_file
  }
}
read_corner_spefs $start_spef 6_eco_start
step_done "load and parasitics"

# ----------------------------------------------------------------------------
# Figures before repair
# ----------------------------------------------------------------------------
proc report_figures {stage} {
  foreach corner {slow fast} {
    utl::info FLW 962 [format "%-8s %-5s setup %7.3f ns  hold %7.3f ns" $stage $corner \
      [sta::format_time [sta::worst_slack_scene [sta::find_scene $corner] max] 3] \
      [sta::format_time [sta::worst_slack_scene [sta::find_scene $corner] min] 3]]
  }
}
report_figures before

# Routing the first round's changes moves its clock nets again. On run 10's
# database a rerouted leaf net made a launch clock 0.037 ns earlier, and
# fast-corner hold ended 0.020 ns short. The second round runs only when
# setup or hold misses at either corner, or an SRAM pin is over its target.
proc worst_slack {type} {
  set worst 1.0
  foreach corner {slow fast} {
    set worst [expr {min($worst, [sta::worst_slack_scene [sta::find_scene $corner] $type])}]
  }
  return $worst
}
# SRAM pins
# The SRAM inputs allow 0.595 ns of slew and its outputs 64 fF of load, both
# at the slow corner, and the long wires of the bank band exceed them. An
# input slower than 0.5 ns gets a buffer at its pin, and an output loaded
# with more than 56 fF a buffer at its pin that drives the net, so that both
# keep margin once the new wires are routed and extracted. The first round's
# routing can still push an unbuffered pin over the target (run 20: an input
# of the peak FIFO at 0.596 ns after the round, 0.4 ps over its limit), so the
# second round runs when a pin is over and buffers it the same way.
set sram_slew_target 0.50
set sram_load_target 56e-15
set sram_buffer_cell sg13g2_buf_4

# SRAM pins over their target, each as {iterm kind}, in instance and pin order
proc sram_pins_over {} {
  global sram_slew_target sram_load_target
  set block [ord::get_db_block]
  set slow_scene [sta::find_scene slow]
  set over {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} {
        continue
      }
      set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {[$iterm isInputSignal 0] && [get_property $pin slew_max] > $sram_slew_target} {
        lappend over [list $iterm input]
      } elseif {[$iterm isOutputSignal 0]
                && [[get_nets -of_objects $pin] capacitance $slow_scene max] > $sram_load_target} {
        lappend over [list $iterm output]
      }
    }
  }
  return $over
}

# A buffer at each SRAM pin over its target. Each pin is judged in its turn,
# after the buffers at the pins before it.
proc buffer_sram_pins {} {
  global sram_slew_target sram_load_target sram_buffer_cell
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set slow_scene [sta::find_scene slow]
  set sram_inputs  0
  set sram_outputs 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} {
        continue
      }
      set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      set location [lmap value [lrange [$iterm getAvgXY] 1 2] {expr {$value / double($dbu)}}]
      if {[$iterm isInputSignal 0] && [get_property $pin slew_max] > $sram_slew_target} {
        insert_buffer -buffer_cell $sram_buffer_cell -load_pins $pin -location $location \
          -buffer_name sram_input -net_name sram_input_net
        incr sram_inputs
      } elseif {[$iterm isOutputSignal 0]
                && [[get_nets -of_objects $pin] capacitance $slow_scene max] > $sram_load_target} {
        insert_buffer -buffer_cell $sram_buffer_cell -net [get_nets -of_objects $pin] -location $location \
          -buffer_name sram_output -net_name sram_output_net
        incr sram_outputs
      }
    }
  }
  utl::info FLW 968 "Buffers at $sram_inputs SRAM inputs and $sram_outputs SRAM outputs"
}

set sram_over 0
if {$eco_round != 1} {
  set sram_over [llength [sram_pins_over]]
  utl::info FLW 978 "$sram_over SRAM pins over their slew or load target"
}
if {$eco_round != 1 && [worst_slack max] >= 0 && [worst_slack min] >= 0 && $sram_over == 0} {
  utl::info FLW 972 "Setup, hold and the SRAM pins met at both corners, the first round's database stands"
  exit
}
report_check_types -max_slew -max_capacitance -violators
report_checks -path_delay min -corner fast -group_path_count 20 -format end

# Instances as routed, to find what the repairs change
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set routed [dict create]
foreach inst [$block getInsts] {
  dict set routed [$inst getName] [list [$inst getMaster] {*}[$inst getLocation]]
}

# ============================================================================
# Repairs
# ============================================================================
remove_fillers
source [file join [file dirname [info script]] pre_global_route.tcl]
global_route -start_incremental

if {$eco_round == 1} {
  # Clock balance on the routed tree
  # Between global and detailed routing the sinks of run 9's core tree moved by
  # -0.13 to +0.21 ns, mostly behind the lowest-level nets that detour round
  # the SRAM ends, and the late spread at the slow corner grew from 0.2 to
  # 0.47 ns. With the routed parasitics the early branches are lifted again
  # into a window below the latest sink. The new buffers stand at the pins
  # they drive, so their own wires are short, and each pass sees the last
  # one's buffers.
  source [file join [file dirname [file normalize [info script]]] clock_tree.tcl]
  set balance_window 0.20
  set balance_cell   sg13g2_buf_2
  set balance_stage  0.11
  set balance_count  0
  foreach clock [all_clocks] {
    set root [clock_root [get_name $clock]]
    array unset ::arrival_cache
    set target [lindex [arrival_range $root] 1]
    for {set pass 1} {$pass <= 3} {incr pass} {
      array unset ::arrival_cache
      set span   [arrival_range $root]
      set padded [insert_balance [balance_points $root $target $balance_window $balance_stage] $balance_cell]
      incr balance_count $padded
      utl::info FLW 971 [format "%-8s pass %d, sinks %.3f to %.3f ns, %d balance buffers" \
        [get_name $clock] $pass {*}$span $padded]
      if {$padded == 0} {
        break
      }
    }
  }
  step_done "clock balance"

  buffer_sram_pins
  step_done "SRAM buffers"
} elseif {$sram_over > 0} {
  buffer_sram_pins
  step_done "SRAM buffers"
}

# Setup at the slow corner
# Run 9 missed setup by 0.016 ns at sign-off, on one SRAM data input of
# bank 0 whose path ends in a single-drive buffer on a 148 fF wire, with the
# same figure here before repair. Setup is repaired to a small margin, by
# sizing first, before hold repair, so that hold then works on the final
# drivers.
set setup_margin 0.05
repair_timing -setup -setup_margin $setup_margin -skip_gate_cloning -verbose
step_done "repair setup"

# Hold at both corners
# The balance buffers' own wires have no parasitics until they are routed, so
# the capture clocks behind them come out later once extracted. With 0.03 ns
# here the filter's line registers ended 0.006 ns short at the fast corner
# after the clock balance on run 9's database, so the first round keeps
# 0.06 ns. The second round changes no clock net and keeps 0.03 ns.
set hold_margin [expr {$eco_round == 1 ? 0.06 : 0.03}]
repair_timing -hold -hold_margin $hold_margin -verbose
step_done "repair hold"

# Remaining hold endpoints
# repair_timing can leave endpoints whose driver it will not buffer. Each
# gets a delay cell at its own pin, where setup allows it.
set delay_cell  sg13g2_dlygate4sd3_1
set setup_floor 1.0
set delay_count 0
foreach path [find_timing_paths -path_delay min -slack_max $hold_margin \
                -group_path_count 200 -endpoint_path_count 1] {
  set pin [get_property $path endpoint]
  if {[get_property $pin slack_max] < $setup_floor} {
    utl::warn FLW 964 "No delay cell at [get_full_name $pin]: setup slack below $setup_floor ns"
    continue
  }
  set location [lmap value [lrange [[sta::sta_to_db_pin $pin] getAvgXY] 1 2] {expr {$value / double($dbu)}}]
  insert_buffer -buffer_cell $delay_cell -load_pins $pin -location $location \
    -buffer_name hold_eco -net_name hold_eco_net
  incr delay_count
}
utl::info FLW 965 "$delay_count delay cells at remaining hold endpoints"

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------
# Cells that kept their master are locked, so that only new and resized
# cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $routed $name]
      && [lindex [dict get $routed $name] 0] eq [$inst getMaster]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Touched nets
# Every net on a new, resized or moved cell loses its wires, so that the
# router connects it afresh from the new guides.
set touched [dict create]
set added 0
set added_area 0.0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {[dict exists $routed $name]} {
    if {[dict get $routed $name] eq [list $master {*}[$inst getLocation]]} {
      continue
    }
    if {[lindex [dict get $routed $name] 0] ne $master} {
      incr resized
    }
  } else {
    incr added
    set added_area [expr {$added_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 966 [format "%d cells added (%.1f um2), %d resized, %d nets to route again" \
  $added $added_area $resized [dict size $touched]]
global_route -end_incremental -allow_congestion
step_done "legalize and global route"

# ============================================================================
# Routing
# ============================================================================
set route_args [list -output_drc $reports_dir/6_eco_drc.rpt -drc_report_iter_step 5 -verbose 1]
detailed_route {*}$route_args
step_done "detailed route"

# Antennas
# Rerouted nets can break the antenna rules again, so diodes and a route
# follow until the check is clean or three rounds have passed. The check
# decides each round, because repair_antennas reports a repair even where it
# found no violation, and a needless route costs seven minutes. Check and
# repair both run to the flow's antenna margin (antenna_margin.tcl), and the
# kit's ratios come back before the database is written.
source [file join [file dirname [file normalize [info script]]] antenna_margin.tcl]
antenna_margin_apply
for {set round 1} {$round <= 3} {incr round} {
  if {[check_antennas] == 0} {
    break
  }
  repair_antennas
  detailed_route {*}$route_args
  step_done "antenna round $round"
}
set antenna_misses [check_antennas -report_file $reports_dir/6_eco_antennas.log]
if {$antenna_misses > 0} {
  utl::warn FLW 983 "$antenna_misses nets over the antenna ratios less the margin, listed in 6_eco_antennas.log"
}
antenna_margin_restore
if {[drt::detailed_route_num_drvs] > 0} {
  utl::warn FLW 969 "[drt::detailed_route_num_drvs] routing violations left, listed in 6_eco_drc.rpt"
}

# ============================================================================
# Fill and output
# ============================================================================
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
if {![design_is_routed]} {
  utl::error FLW 967 "Nets left unrouted after the ECO"
}
source [file join [file dirname [file normalize [info script]]] port_layer.tcl]
write_db $results_dir/6_1_fill.odb
write_sdc $results_dir/6_1_fill.sdc
step_done "fill and write"

# ----------------------------------------------------------------------------
# Figures after repair
# ----------------------------------------------------------------------------
# The written database is extracted as sign-off does it, as a check of the
# ECO. The final report extracts it again for the hand-off SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $objects_dir/6_eco_nominal.spef
read_corner_spefs $objects_dir/6_eco_nominal.spef 6_eco
report_figures after
report_check_types -max_slew -max_capacitance -violators
report_checks -path_delay min -corner fast -group_path_count 20 -format end
step_done "extraction and report"
