# Cluster, scan shift mode

# Shift holds test_mode high, so the clock mux runs the rx_clk domain on clk_core.
set_case_analysis 1 [get_ports test_mode]
# Every flop takes its scan input while shifting.
set_case_analysis 1 [get_ports scan_en]

if {![info exists core_period]} {
  set core_period 50.0
}
set scan_shift 1
source [file join [file dirname [info script]] cluster.sdc]
