# Cluster placement settings

# The cluster's own cells fill about a fifth of the top region, so the
# placer packs them by their connections instead of spreading them.
export PLACE_DENSITY = 0.50

# scan chains
export POST_GLOBAL_PLACE_TCL = $(CLUSTER_FLOW)/scan_stitch.tcl
