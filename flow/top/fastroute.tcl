# Top global routing

# Reserve more of Metal2 and Metal3 for pin access
# Clock nets keep to Metal4 and Metal5, whose resistance is a quarter of the
# lower layers', so that the trunks across the core stay fast.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
