# GLOBAL ROUTING LAYERS
# Capacity held back from global routing on each layer, which detailed
# routing then has for pin access and the detours around its own conflicts.
set_global_routing_layer_adjustment Metal2 0.05
set_global_routing_layer_adjustment Metal3 0.05
set_global_routing_layer_adjustment Metal4 0.05
set_global_routing_layer_adjustment Metal5 0.05

