# Cluster hold repair in the test modes

# The functional repair cuts the clock mux's test arm and holds test_mode
# and scan_en low, as sign-off's functional constraints do. Hold is then
# repaired apart with both test inputs free, so that the scan paths of the
# shift mode and the capture cycles of test mode, in which the receive side
# runs on clk_core, are covered, and the functional constraints are read
# again after it.
set rx_clock_mux [get_cells -hierarchical -filter "ref_name =~ sg13g2_mux2_*" *u_rx_clock_mux*]
unset_disable_timing -from A1 -to X $rx_clock_mux
unset_case_analysis [get_ports {test_mode scan_en}]
set ::clock_tree_built 1
source $::env(LAYOUT_SDC)
source $::env(CLUSTER_TEST_SDC)
source $::env(CLUSTER_FLOW)/port_hold.tcl
estimate_parasitics -$::cluster_parasitics
puts "test modes before their hold repair:"
report_worst_slack -min -digits 3
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
puts "test modes after their hold repair:"
report_worst_slack -min -digits 3

# functional mode
source $::env(LAYOUT_SDC)
source $::env(CLUSTER_SDC)
source $::env(CLUSTER_FLOW)/port_hold.tcl
estimate_parasitics -$::cluster_parasitics
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
