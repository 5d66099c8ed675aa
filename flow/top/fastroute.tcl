# Top global routing

# Reserve more of Metal2 for pin access
# Metal3 keeps more of its tracks than Metal2, because the rows of macros
# leave horizontal routes only Metal3 between them and Metal5 above them,
# and the lanes' own vertical Metal5 straps close Metal5 over the lane row.
# Clock nets keep to Metal4 and Metal5, whose resistance is a quarter of the
# lower layers', so that the trunks across the core stay fast.
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.15
set_global_routing_layer_adjustment Metal4-Metal5 0.15
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
