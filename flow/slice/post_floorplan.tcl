# Slice floorplan hook

source $::env(SLICE_FLOW)/pins.tcl
source $::env(SLICE_FLOW)/scan_swap.tcl
