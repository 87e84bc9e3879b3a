# ============================================================================
# plywood.toml    Sign-off configuration of the plywood chip level
# ============================================================================

include  = ["signoff/plywood.limits.toml", "signoff/plywood.common.toml"]
design   = "design.json"
patience = 3                           # 11,000 flops, ten SRAMs and the pad ring

# ORFS results after the routed-database ECO (make eco), with the GDS that
# make gds finishes with seal ring and fill; -D results=FOLDER points a run at
# another build
[vars]
results = "build/flow/results/ihp-sg13g2/plywood/eco"

[files]
synth = "$results/1_2_yosys.v"
odb   = "$results/6_final.odb"
gds   = "$results/plywood.gds"


# Release 2.0: workload power at the typical corner at least 10% below release
# 1.2's 88.08 mW
[[goal]]
figure = "power_mw"
max    = 79.2
