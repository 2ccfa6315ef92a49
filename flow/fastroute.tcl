# Global routing resources
# Clock nets above the leaves take Metal4 and Metal5, the trunk's layers.
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5

# Metal2 and Metal3 carry most pin access, so we keep a larger share of them
# free for the detailed router.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
