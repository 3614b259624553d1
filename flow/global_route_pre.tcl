# Metal2 keeps some room for pin access in the detailed router. Metal5 is the
# only layer that crosses the SRAMs, and the stream inputs that cross the
# outer banks need Metal3 and Metal4 in the strip along the west edge, so
# these are derated little or not at all.
set_global_routing_layer_adjustment Metal2 0.45
set_global_routing_layer_adjustment Metal3 0.15
set_global_routing_layer_adjustment Metal4 0.0
set_global_routing_layer_adjustment Metal5 0.0
set_routing_layers -signal Metal2-Metal5
