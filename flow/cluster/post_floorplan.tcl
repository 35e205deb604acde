# Cluster floorplan hook

source $::env(CLUSTER_FLOW)/pins.tcl
source $::env(CLUSTER_SCAN_SWAP)
source $::env(CLUSTER_FLOW)/regions.tcl
