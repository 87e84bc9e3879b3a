# ============================================================================
# plywood_eco.toml    Sign-off of revision 2, the metal-only ECO
# ============================================================================

include  = ["signoff/plywood.limits.toml", "signoff/plywood.common.toml"]
name     = "plywood-rev2"
design   = "$design"
patience = 3

# The patched copy of the RTL, model and bench lies in build/rev2; the ECO's
# results in the rev2 variant, release 1.1's in the eco variant
[vars]
design  = "build/rev2/design_root.json"
results = "build/flow/results/ihp-sg13g2/plywood/rev2"
release = "build/flow/results/ihp-sg13g2/plywood/eco"

[files]
synth = "$results/1_2_yosys.v"
odb   = "$results/6_final.odb"
gds   = "$results/plywood.gds"

# ============================================================================
# Frozen: everything of release 1.1 but the planned metal and vias
# ============================================================================
[frozen]
start  = "$release/6_final.odb"
keep   = ["base_layers", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "revision 2 is a metal-only change on release 1.1 with its spare cells, on Metal1 to Metal4 and Via1 to Via3"

# ============================================================================
# Goals of the change
# ============================================================================
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 40
