# Cluster hold margin at the dose bus ports

# Repair hold at the dose bus ports to 0.1 ns less than the flow's margin.
# The margin is set for the receive SRAMs' inputs, which sign-off reads
# about 0.1 ns below the flow at the fast corner, while the dose ports come
# out of sign-off above the flow's figure. Their hold cells switch with the
# bus in every cycle, so each one the margin adds costs power.
set dose_hold_relief 0.1
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -min $dose_hold_relief [get_ports dose_in*]
set_output_delay {*}$outside -min $dose_hold_relief [get_ports dose_out*]
