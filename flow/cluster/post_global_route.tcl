# Cluster hook after global routing

# repair hold of the test modes on the global routes, and route the new cells
global_route -start_incremental
set ::cluster_parasitics global_routing
source $::env(CLUSTER_FLOW)/test_hold.tcl
detailed_placement
check_placement -verbose
global_route -end_incremental
