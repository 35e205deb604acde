# Decoder slice sign-off, 130 MHz grade
include = ["signoff/slice.limits.toml", "signoff/slice_common.toml"]
design = "designs/slice_130.json"

# The grade's functional constraints run clk_core at 7.6923 ns. Shift mode
# stays at 20 MHz.
[[mode]]
name = "func"
sdc = ["constraints/slice_func_130.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/slice_shift.sdc"]

# Targets of the 130 MHz grade, on the grade workload's activity: power and
# the clock network's share of it scaled from release 1.4 (physical plan,
# Release 1.5), and the mean clock arrival and skew at the 51 port
# registers at slow, as at 117.5 MHz.
[[goal]]
figure = "power_mw"
max = 11.0

[[goal]]
figure = "clock_power_mw"
max = 3.9

[[goal]]
figure = "clock_arrival_clk_core_func_slow_1p08V_125C_ns"
max = 1.30

[[goal]]
figure = "port_skew_ns"
max = 0.058
