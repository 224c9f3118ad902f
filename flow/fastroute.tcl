# GLOBAL ROUTING LAYERS
# The kit's 5% for placement, which reads these too; global routing itself
# sets its own in flow/global_route_layers.tcl.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.05
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
