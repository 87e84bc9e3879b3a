# ============================================================================
# scan_enable.tcl    Scan enable buffering before placement repair
# ============================================================================

# The functional constraints hold scan_en at 0, so repair_design takes the scan
# enable for a constant and leaves one pad driving every scan flop. The case
# analysis is lifted for this step only, so the net gets a buffer tree within
# the fanout limit. The step writes no SDC, and later steps read it unchanged.
unset_case_analysis [get_ports scan_en]
