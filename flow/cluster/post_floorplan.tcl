# Cluster floorplan hook

source $::env(CLUSTER_FLOW)/pins.tcl
source $::env(FLOW_COMMON)/scan_swap.tcl
source $::env(CLUSTER_FLOW)/regions.tcl
