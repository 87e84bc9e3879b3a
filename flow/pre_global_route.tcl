# ============================================================================
# pre_global_route.tcl    Routing layers and capacity for the global router
# ============================================================================

# Clock nets go on Metal4 and Metal5, which have a quarter of the resistance of
# Metal2. The tree's longer branches detour around the SRAM columns, and on
# the lower layers the branch to the peak FIFO read 0.3 ns late.
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5

# The placer saw a uniform 0.3 on every layer. The router gets more room on
# the upper layers and less on Metal2 and Metal3, where the cell pins and the
# power rails' vias crowd the tracks. Detailed routing then spends less time
# on Metal2.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
