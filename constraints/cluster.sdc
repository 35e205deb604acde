# Cluster clocks and interfaces

source /opt/signoff/sdc.tcl

# The layout flow reads this file alone, with the functional clocks and
# both test inputs left free, so that it also repairs the shift paths.
if {![info exists core_period]} {
  set core_period 8.5106
}
if {![info exists scan_shift]} {
  set scan_shift 0
}

# clk_core
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# rx_clk
# The receiver macro drives rx_clk, so the clock starts on its output pin.
# It runs in both modes; in shift mode it only launches the receiver's
# outputs, whose flops then shift on clk_core.
create_clock -name rx_clk -period 16.0 [get_pins u_rx_phy/rx_clk]
set_clock_uncertainty -setup 0.5 [get_clocks rx_clk]
set_clock_uncertainty -hold 0.05 [get_clocks rx_clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# drivers and loads
set digital_inputs [get_ports {clk_core rst_n rx_rst_n line_sync dose_in* scan_en test_mode scan_in*}]
if {![info exists port_drivers] || $port_drivers} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X $digital_inputs
}
set_load 0.020 [all_outputs]

# resets
# Both resets are asynchronous at the pins. Each is bounded to its
# synchronizers (and to every flop through the bypass in test mode) with
# no hold check, because release is timed by the synchronizers. Synthesis
# leaves every enable ungated whose registers' reset lies behind a delay
# limit, so synthesis alone times both resets as inputs instead.
if {[info exists reset_as_input] && $reset_as_input} {
  set_input_delay -clock clk_core 0.0 [get_ports {rst_n rx_rst_n}]
} else {
  set_max_delay 8.0 -ignore_clock_latency -from [get_ports {rst_n rx_rst_n}]
  # Hold is left out for the same reason: an asynchronous pin has no edge to hold against.
  set_false_path -hold -from [get_ports {rst_n rx_rst_n}]
}

# crossings between rx_clk and clk_core
# A read pointer can step in consecutive clk_core cycles, so each bit must
# reach its synchronizer within one clk_core period less that flop's setup,
# or two codes could overtake each other. The bound is the 130 MHz grade's
# 7.69 ns less the setup (about 0.37 ns at slow) and the 0.25 ns setup
# uncertainty, rounded down, and serves both grades and both directions.
set crossing_bound 7.0
# The receive queues' Gray pointers, the configuration handshake and the
# receive error toggles cross between the two unrelated clocks through
# synchronizers, and the configuration words are held while they cross.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks rx_clk] -to [get_clocks clk_core]
# The synchronizers resolve the capture edge, so there is no hold relation.
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks clk_core]
# The read pointers and the acknowledge go the other way, through synchronizers on rx_clk.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks rx_clk]
# The synchronizers resolve the capture edge, so there is no hold relation.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks rx_clk]

# port budgets, counted from the mean arrival of clk_core at the registers
set outside [at_mean_arrival clk_core]
set scan_inputs [get_ports {scan_en test_mode scan_in*}]
set scan_outputs [get_ports scan_out*]
set line_inputs [get_ports line_sync]
set dose_inputs [get_ports dose_in*]
set status_outputs [get_ports status*]
set pixel_outputs [get_ports {pix_data* pix_row_start*}]
set dose_outputs [get_ports dose_out*]

if {$scan_shift} {
  # shift mode, every port
  set_input_delay {*}$outside -max 10.0 [concat $scan_inputs $line_inputs $dose_inputs]
  set_input_delay {*}$outside -min 0.0 [concat $scan_inputs $line_inputs $dose_inputs]
  set_output_delay {*}$outside -max 10.0 [concat $scan_outputs $status_outputs $pixel_outputs $dose_outputs]
  set_output_delay {*}$outside -min 0.0 [concat $scan_outputs $status_outputs $pixel_outputs $dose_outputs]
} else {
  # line sync, north
  set_input_delay {*}$outside -max 3.4 $line_inputs
  set_input_delay {*}$outside -min 0.0 $line_inputs

  # dose bus in, north
  set_input_delay {*}$outside -max 3.8 $dose_inputs
  set_input_delay {*}$outside -min 0.0 $dose_inputs

  # status, north
  set_output_delay {*}$outside -max 3.8 $status_outputs
  set_output_delay {*}$outside -min 0.0 $status_outputs

  # pixels, south
  set_output_delay {*}$outside -max 4.25 $pixel_outputs
  set_output_delay {*}$outside -min 0.0 $pixel_outputs

  # dose bus out, south
  set_output_delay {*}$outside -max 3.8 $dose_outputs
  set_output_delay {*}$outside -min 0.0 $dose_outputs

  # test ports at the functional budget
  set_input_delay {*}$outside -max 3.4 $scan_inputs
  set_input_delay {*}$outside -min 0.0 $scan_inputs
  set_output_delay {*}$outside -max 3.8 $scan_outputs
  set_output_delay {*}$outside -min 0.0 $scan_outputs
}
