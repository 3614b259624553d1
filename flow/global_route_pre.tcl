# Metal2 and Metal3 keep some room for pin access in the detailed router.
# Metal5 is the only layer that crosses the SRAMs and is not derated, because
# the global router already counts little of it free over a macro.
set_global_routing_layer_adjustment Metal2 0.45
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.0
set_routing_layers -signal Metal2-Metal5
