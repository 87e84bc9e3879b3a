# ============================================================================
# connect_supplies.tcl    Supply nets for the cells that placement added
# ============================================================================

# Repair buffers and the scan output gates are created with their supply pins
# open, and only the global connections join them to VDD and VSS.
global_connect
