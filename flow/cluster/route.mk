# Cluster routing settings

# global routing: layer room, diodes at the slices
export PRE_GLOBAL_ROUTE_TCL = $(CLUSTER_FLOW)/pre_global_route.tcl

# hold of the test modes on the global routes, after the functional repair
export POST_GLOBAL_ROUTE_TCL = $(CLUSTER_FLOW)/post_global_route.tcl

# antennas: diodes after global routing, then the detailed router's own repair
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# decap cells in the gaps before the router, plain fill cells in what is left
# after it; decap cells placed after routing break M1.b
export PRE_DETAIL_ROUTE_TCL = $(FLOW_COMMON)/decap.tcl
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# lanes as routed wires once the router is done
export POST_DETAIL_ROUTE_TCL = $(CLUSTER_FLOW)/lanes.tcl
