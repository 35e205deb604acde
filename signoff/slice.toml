# Decoder slice sign-off, 117.5 MHz
include = ["signoff/slice.limits.toml", "signoff/slice_common.toml"]
design = "designs/slice.json"

[[mode]]
name = "func"
sdc = ["constraints/slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/slice_shift.sdc"]

# Targets of release 1.3, on the workload's activity: power, the clock
# network's share of it, the mean clock arrival and skew at the 51 port
# registers at slow, and no setup slack below release 1.2's.
[[goal]]
figure = "power_mw"
max = 10.5

[[goal]]
figure = "clock_power_mw"
max = 3.5

[[goal]]
figure = "clock_arrival_clk_core_func_slow_1p08V_125C_ns"
max = 1.30

[[goal]]
figure = "port_skew_ns"
max = 0.058

[[goal]]
figure = "setup_slack_ns"
min = 0.764
