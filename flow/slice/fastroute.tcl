# Slice global routing layers

set_routing_layers -signal Metal2-Metal5

# Keep room on the lower layers for pin access and the detailed router's
# detours. The SRAMs block Metal1 to Metal4, so Metal5 keeps most of its
# tracks for the wires that cross them.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
