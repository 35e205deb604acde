# Cluster, functional mode

# Scan is idle in functional operation, so both test inputs are held low.
set_case_analysis 0 [get_ports test_mode]
# The scan enable is low for the same reason.
set_case_analysis 0 [get_ports scan_en]

# clk_core reaches the receive domain through its clock mux only in test
# mode, so the mux's test input is cut and that domain sees rx_clk alone.
set_disable_timing -from A1 -to X [get_cells -hierarchical -filter "ref_name =~ sg13g2_mux2_*" *u_rx_clock_mux*]

# The period is the caller's where it sets one (a speed grade), else the
# requirements' 117.5 MHz.
if {![info exists core_period]} {
  set core_period 8.5106
}
set scan_shift 0
source [file join [file dirname [info script]] cluster.sdc]
