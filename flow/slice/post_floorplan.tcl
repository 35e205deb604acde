# Slice floorplan hook

source $::env(SLICE_FLOW)/pins.tcl
source $::env(FLOW_COMMON)/scan_swap.tcl
