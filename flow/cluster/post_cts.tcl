# Cluster hook after the clock tree

# shallow rx_clk branch for the receiver's capture flops
source $::env(CLUSTER_FLOW)/rx_capture.tcl

# Port budgets count from the mean arrival of the built tree, so the
# constraints are read again before timing is repaired.
set ::clock_tree_built 1
source $::env(CLUSTER_SDC)
estimate_parasitics -placement

# repair setup and hold, then legalize
repair_timing_helper
detailed_placement
check_placement -verbose


# keep logic out of the channels, then legalize again
source $::env(CLUSTER_FLOW)/channel_gates.tcl
if {$moved} {
  detailed_placement
  check_placement -verbose
}
