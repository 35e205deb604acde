# Cluster global routing layers

set_routing_layers -signal Metal2-Metal5

# Keep some room on the lower layers for pin access and the detailed
# router's detours, but less than in a slice: the dose bus and the receive
# path crowd the vertical layers beside the receiver, and the links to the
# eastern slices fill the horizontal ones in the channel. Metal2 keeps a
# quarter: with 0.3 the scan flops of a link buffer beside the receive path
# left one gcell edge one track over, with free tracks on it.
set_global_routing_layer_adjustment Metal2 0.25
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.05
set_global_routing_layer_adjustment Metal5 0.1
