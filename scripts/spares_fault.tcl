# ============================================================================
# spares_fault.tcl    A database with a spare group removed and a spare flop
#                     on the wrong clock, for check-spares-fault
# ============================================================================

read_db $::env(SPARES_IN)
set block [ord::get_db_block]

# The first group of the west upper bank channel goes, with its tie nets
set removed 0
foreach inst [$block getInsts] {
  if {[string match spare_bank0_1_g0_* [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [string match spare_bank0_1_g0_* [$net getName]]} {
        $net setDoNotTouch 0
      }
    }
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    incr removed
  }
}
foreach net [$block getNets] {
  if {[string match spare_bank0_1_g0_* [$net getName]]} {
    odb::dbNet_destroy $net
  }
}

# The core_clk spare flop of the first spine group takes an io_clk flop's clock
set flop [$block findInst spare_spine_g0_sdfcore_0]
set io_clock ""
foreach inst [$block getInsts] {
  if {[string match spare_*_sdfio_* [$inst getName]]} {
    set io_clock [[$inst findITerm CLK] getNet]
    break
  }
}
if {$removed == 0 || $flop eq "NULL" || $io_clock eq ""} {
  error "spares_fault: the spare cells to break were not found"
}
set clk [$flop findITerm CLK]
$clk disconnect
$clk connect $io_clock
write_db $::env(SPARES_OUT)
puts "spares_fault: $removed cells of spare_bank0_1_g0 removed, [$flop getName] on [$io_clock getName]"
