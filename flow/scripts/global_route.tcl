# Less Metal2 keeps pin access free and halves detailed routing time. Metal5
# carries the routes over the SRAMs, so it keeps most of its capacity.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
