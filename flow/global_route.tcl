# LAYER ADJUSTMENTS
# M2 carries the rails and most pin access, M3 the pin escapes, so they lose
# more capacity than the layers above. Set here and not in the floorplan,
# because the placer would read them as congestion and spread the cells.

set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M7 0.20
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# The repair after global routing is bounded like the one after the tree.
source $::env(FLOW_DIR)/repair_bound.tcl
source $::env(FLOW_DIR)/legalize.tcl
