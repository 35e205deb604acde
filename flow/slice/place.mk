# Decoder slice placement settings

export PLACE_DENSITY = 0.55

# scan chains
# The scan ports stand on the west edge. Each chain snakes through an even
# number of strips, so it starts and ends on that side.
export SCAN_CHAINS = 0 1
export SCAN_EVEN_STRIPS = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_COMMON)/post_global_place.tcl
