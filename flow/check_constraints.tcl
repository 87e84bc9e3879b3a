# ============================================================================
# check_constraints.tcl    Constraints against the netlist before the floorplan
# ============================================================================

# ----------------------------------------------------------------------------
# Queries that match nothing
# ----------------------------------------------------------------------------
# The stages read the copy that synthesis wrote out, from which a query that
# matched nothing has already dropped with no more than a warning. The source
# is therefore read once more here, on top of that copy, which it restates,
# and every timer message stops the flow.
utl::teeStringBegin
read_sdc $::env(FLOW_SDC)
set messages [utl::teeStringEnd]

set unmatched [regexp -all -inline -line {^\[(?:WARNING|ERROR) STA-\d+\].*$} $messages]
if {[llength $unmatched] > 0} {
  utl::error FLW 1001 "[llength $unmatched] constraint messages in $::env(FLOW_SDC): [join $unmatched {; }]"
}

# ----------------------------------------------------------------------------
# Unconstrained endpoints and unclocked registers
# ----------------------------------------------------------------------------
if {![check_setup -verbose -unconstrained_endpoints -no_clock]} {
  utl::error FLW 1002 "Unconstrained endpoints or unclocked registers, listed above"
}
