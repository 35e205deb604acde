# Cluster hook after the clock tree

# shallow rx_clk branch for the receiver's capture flops
source $::env(CLUSTER_FLOW)/rx_capture.tcl

# Port budgets count from the mean arrival of the built tree, so the
# constraints are read again before timing is repaired. From here on the
# flow times the functional mode, with the clock mux's test arm cut.
set ::clock_tree_built 1
source $::env(LAYOUT_SDC)
source $::env(CLUSTER_SDC)
source $::env(CLUSTER_FLOW)/port_hold.tcl
estimate_parasitics -placement

# read clock of the receive SRAMs ahead of their read registers
source $::env(CLUSTER_FLOW)/sram_read_clock.tcl

# repair setup and hold, then hold in the test modes, then legalize
repair_timing_helper
set ::cluster_parasitics placement
source $::env(CLUSTER_FLOW)/test_hold.tcl
detailed_placement
check_placement -verbose


# keep logic out of the channels, then legalize again
source $::env(CLUSTER_FLOW)/channel_gates.tcl
if {$moved} {
  detailed_placement
  check_placement -verbose
}
