# Cluster, synthesis

# Both resets are timed as inputs here, so that enables get clock gates.
set reset_as_input 1

# Synthesis builds at the layout's period.
source [file join [file dirname [info script]] layout.sdc]
source [file join [file dirname [info script]] cluster.sdc]

# The receive side is timed on rx_clk, as in the functional mode, so the
# clock mux's test arm is cut; with it, clk_core reached the receive side and
# synthesis timed it there instead. Cutting the arc is enough for that, and
# the test inputs stay free, so that their own paths (the reset bypass and
# the test-mode selects) are still timed.
set_disable_timing -from A1 -to X [get_cells -hierarchical -filter "ref_name =~ sg13g2_mux2_*" *u_rx_clock_mux*]
