# ============================================================================
# check_antennas.tcl    Antenna check of the revision 2 database
# ============================================================================

read_db $::env(ANTENNA_ODB)
set violations [check_antennas -report_file $::env(ANTENNA_REPORT)]
puts "check_antennas: $violations violating nets"
if {$violations != 0} {
  exit 1
}
