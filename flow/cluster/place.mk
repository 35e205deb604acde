# Cluster placement settings

# The cluster's own cells fill about a fifth of the top region, so the
# placer packs them by their connections instead of spreading them.
export PLACE_DENSITY = 0.50

# scan chains
# Chains 0 to 7 run through the slices. The cluster's own chains start and
# end on clk_core flops, and their port buffers start in the core's top row
# below the ports on the north edge.
export SCAN_CHAINS = 8 9 10 11
export SCAN_CLOCK = clk_core
export SCAN_BUFFER_IN_CORE = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_COMMON)/post_global_place.tcl

# Repair after global placement may leave a gate in a channel.
export PRE_DETAIL_PLACE_TCL = $(CLUSTER_FLOW)/channel_gates.tcl
