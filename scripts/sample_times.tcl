# Drive and sample times at the cluster ports

set reports $env(SAMPLE_REPORTS)
file mkdir $reports

# read one corner's libraries
foreach library $env(SAMPLE_LIBERTY) {
  read_liberty $library
}

# link the cluster over the slice netlist
foreach netlist $env(SAMPLE_NETLISTS) {
  read_verilog $netlist
}
link_design $env(SAMPLE_TOP)
puts "linked $env(SAMPLE_TOP) with [llength [get_cells -hierarchical *]] instances"

# Each slice instance takes the slice's own parasitics under its name.
proc read_parasitics {} {
  read_spef $::env(SAMPLE_TOP_SPEF)
  foreach instance $::env(SAMPLE_BLOCK_INSTANCES) {
    read_spef -path $instance $::env(SAMPLE_BLOCK_SPEF)
  }
}

# apply the grade's functional constraints as the flat timing check does
read_parasitics
set clock_tree_built 1
set sta_recovery_removal_checks_enabled 1
cd $env(SAMPLE_ROOT)
source $env(SAMPLE_SDC)
set_propagated_clock [all_clocks]
cd $reports
read_parasitics
puts "clk_core period [get_property [get_clocks clk_core] period]"

# take the derate off where asked
# The simulation's delays carry no on-chip variation, so the run without
# derate shows what it will see, and the derated run bounds it.
if {$env(SAMPLE_DERATE) eq "none"} {
  set_timing_derate -early 1.0
  set_timing_derate -late 1.0
}

# take the clock uncertainty off
# The testbench's clock has no jitter, so margins against its edges leave
# the setup and hold uncertainty out.
set_clock_uncertainty 0.0 [get_clocks clk_core]

proc write_paths {name args} {
  report_checks {*}$args -group_path_count 2000 -endpoint_path_count 1 -digits 4 -format json > $name.json
  puts "wrote $name"
}

proc names {objects} {
  lmap object $objects { get_full_name $object }
}

# outputs launched by clk_core
set outputs [get_ports {dose_out* pix_data* pix_row_start* status* scan_out*}]
write_paths outputs_max -from [get_clocks clk_core] -to $outputs -path_delay max
write_paths outputs_min -from [get_clocks clk_core] -to $outputs -path_delay min

# drive the bench's inputs at the falling edge
set driven_inputs [get_ports {dose_in* line_sync}]
set_input_delay 0.0 -clock clk_core -clock_fall $driven_inputs
write_paths inputs_max -from $driven_inputs -path_delay max
write_paths inputs_min -from $driven_inputs -path_delay min

# slice pins that the bench's own slice shows at its ports
set slice_outputs {}
foreach port {pix_data* pix_row_start status*} {
  foreach net [get_nets u_slice0/$port] {
    lappend slice_outputs {*}[get_pins -of_objects $net -filter "direction == output"]
  }
}
set slice_file [open slice_outputs.txt w]
puts $slice_file [join [names $slice_outputs] \n]
close $slice_file

# time the asynchronous reset arcs
# The constraints bound both resets with a maximum delay and no hold, so the
# hold exception is taken back and a zero minimum delay puts the early paths
# on report.
set sta_preset_clear_arcs_enabled 1
set reset_ports [get_ports {rst_n rx_rst_n}]
unset_path_exceptions -hold -from $reset_ports
set_min_delay 0.0 -from $reset_ports
set cleared_outputs [get_ports {pix_data* pix_row_start* status*}]
set lane_pins [get_pins {u_rx_phy/lane_en*}]
set receiver_reset_pin [get_pins u_rx_phy/rx_reset]
set status_data [get_pins {u_status_regs.*/D}]
set receive_sync [get_pins {u_rx_ctrl.u_receive_sync.sync_meta*/D}]
set receive_sync_clears [get_pins {u_core_receive_reset_sync.*/RESET_B}]

foreach side {max min} {
  # assert rst_n
  write_paths core_assert_outputs_$side -fall_from [get_ports rst_n] -to $cleared_outputs -path_delay $side
  write_paths core_assert_slice_$side -fall_from [get_ports rst_n] -through $slice_outputs -path_delay $side
  write_paths core_assert_receiver_reset_$side -fall_from [get_ports rst_n] -to $receiver_reset_pin \
    -path_delay $side

  # assert rx_rst_n
  write_paths receive_assert_lanes_$side -fall_from [get_ports rx_rst_n] -to $lane_pins -path_delay $side
  write_paths receive_assert_receiver_reset_$side -fall_from [get_ports rx_rst_n] -to $receiver_reset_pin \
    -path_delay $side
  write_paths receive_assert_clear_$side -fall_from [get_ports rx_rst_n] -to $receive_sync -path_delay $side

  # release either reset at the receive synchronizer
  write_paths release_receive_sync_$side -rise_from $reset_ports -to $receive_sync_clears -path_delay $side
}

# clear request into clk_core
# The bench aims a status clear from the rx_clk edge that launches the
# request, and the routed delays move the request's arrival at the
# synchronizer against the clk_core edge that takes it.
set request_sync [get_pins {u_rx_ctrl.u_request_sync.sync_meta*/D}]
write_paths clear_request_max -from [get_pins {u_rx_parser.config_request*/CLK}] -to $request_sync \
  -path_delay max -unconstrained
write_paths request_sync_clock_max -from [get_pins {u_rx_ctrl.u_request_sync.sync_meta*/CLK}] -path_delay max
write_paths request_sync_clock_min -from [get_pins {u_rx_ctrl.u_request_sync.sync_meta*/CLK}] -path_delay min

# time the bypass of the reset synchronizers
set_case_analysis 1 [get_ports test_mode]
foreach side {max min} {
  write_paths test_assert_outputs_$side -fall_from [get_ports rst_n] -to $cleared_outputs -path_delay $side
}

# release 2 ns after a rising edge in test mode
# The bench releases either reset there and counts the cycles to the fall
# of rx_reset, so the release is timed as an input against the receiver
# control's recovery and removal.
unset_path_exceptions -from $reset_ports
set_input_delay 2.0 -clock clk_core $reset_ports
set receiver_control_clears [get_pins {u_rx_ctrl.*/RESET_B}]
write_paths test_release_control_max -rise_from $reset_ports -to $receiver_control_clears -path_delay max
write_paths test_release_control_min -rise_from $reset_ports -to $receiver_control_clears -path_delay min

# clock of the receive boundary flops in test mode
# The clock mux passes clk_core there. The bench launches a receiver word
# 0.4 ns after a rising edge and expects the next edge alone to take it.
unset_disable_timing -from A1 -to X [get_cells -hierarchical -filter "ref_name =~ sg13g2_mux2_*" *u_rx_clock_mux*]
set boundary [get_pins {u_rx_frontend.word_frame*/CLK u_rx_frontend.valid_q*/CLK}]
write_paths test_capture_clock_max -from $boundary -path_delay max
write_paths test_capture_clock_min -from $boundary -path_delay min

puts "sample times finished"
