# ============================================================================
# fastroute.tcl    Signal layers and placement-time routing capacity
# ============================================================================

# Signals stay on Metal1 to Metal5, below the TopMetal power grid. The uniform
# adjustment is what the placer sees. The global router gets its own per-layer
# values later.
set signal_layers $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $signal_layers -clock $signal_layers
set_global_routing_layer_adjustment $signal_layers 0.3
