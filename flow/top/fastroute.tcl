# Top global routing

# Reserve more of Metal2 for pin access
# The 4:1 core asks for far more horizontal than vertical wire, and the
# macro rows leave horizontal routes only Metal3 and Metal5 in the bands
# between them, so those two keep most of their tracks. Metal5 carries no
# pin and no supply in the core, so it keeps nearly all.
# Clock nets keep to Metal4 and Metal5, whose resistance is a quarter of the
# lower layers', so that the trunks across the core stay fast.
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.10
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.05
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
