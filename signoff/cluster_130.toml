# Decompression cluster, top level, 130 MHz grade
include = ["signoff/cluster.limits.toml", "signoff/cluster_common.toml"]
design = "designs/cluster_130.json"
patience = 4

# The grade's functional constraints run clk_core at 7.6923 ns. rx_clk and
# shift mode are those of 117.5 MHz.
[[mode]]
name = "func"
sdc = ["constraints/cluster_func_130.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cluster_shift.sdc"]

# hardened slice, from its own run at the grade
[[macro]]
name = "lid_slice"
lef = "$slice_views/lid_slice.lef"
gds = "$slice_views/lid_slice.gds"
report = "build/signoff_slice_130_full/report.json"
lib = { slow = "$slice_views/lid_slice_slow.lib", typical = "$slice_views/lid_slice_typ.lib", fast = "$slice_views/lid_slice_fast.lib" }

# Targets of the 130 MHz grade, on the grade workload's activity, scaled
# from release 1.4 with the fill (physical plan, Release 1.5). The cluster's
# own logic is all but its macros. The mean clock arrival at the port
# registers is at slow.
[[goal]]
figure = "power_mw"
max = 98.5

[[goal]]
figure = "own_logic_power_mw"
value = "power_mw - macro_power_mw"
max = 13.1

[[goal]]
figure = "clock_arrival_clk_core_func_slow_1p08V_125C_ns"
max = 2.45
