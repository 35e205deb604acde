# Decoder slice constraints

# clk_core
if {![info exists core_period]} {
  set core_period 8.5106
}
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# drivers and loads
if {![info exists port_drivers] || $port_drivers} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

# capacitance limit
# The SRAM's Liberty limits its outputs to 6.4e-14 pF, which no net meets.
# Its delay tables end at 64 fF, so that is the limit on those pins. Other
# cells keep their Liberty's limit, which the clock tree's drive 16 cells need.
set_max_capacitance 0.064 [get_pins -hierarchical *u_history_*/A_DOUT*]

# port budgets, from the mean clock arrival
if {![info exists io_budget]} {
  set io_budget 5.0
}
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

# link and line inputs
set data_inputs [get_ports {line_sync link_data[*] link_valid}]
set_input_delay {*}$outside -max $io_budget $data_inputs
set_input_delay {*}$outside -min 0.0 $data_inputs

# test inputs
set test_inputs [get_ports {test_mode scan_en scan_in[*]}]
set_input_delay {*}$outside -max $io_budget $test_inputs
set_input_delay {*}$outside -min 0.0 $test_inputs

# link, pixel and status outputs
set data_outputs [get_ports {link_ready pix_data[*] pix_row_start status[*]}]
set_output_delay {*}$outside -max $io_budget $data_outputs
set_output_delay {*}$outside -min 0.0 $data_outputs

# scan outputs
set test_outputs [get_ports {scan_out[*]}]
set_output_delay {*}$outside -max $io_budget $test_outputs
set_output_delay {*}$outside -min 0.0 $test_outputs

# rst_n
# rst_n is asynchronous to clk_core. Its release is timed by the reset
# synchronizer, so only the delay to the registers' reset pins is bounded.
# Synthesis leaves every enable ungated whose registers' reset lies behind a
# delay limit, and the test bypass puts rst_n in front of all of them, so
# synthesis alone times rst_n as an input at the mean arrival instead.
if {[info exists reset_as_input] && $reset_as_input} {
  set_input_delay {*}$outside 0.0 [get_ports rst_n]
} else {
  set_max_delay 4.0 -ignore_clock_latency -from [get_ports rst_n]
  # No hold check applies to an asynchronous input.
  set_false_path -hold -from [get_ports rst_n]
}
