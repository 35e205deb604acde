# Decompression cluster, top level, 117.5 MHz
include = ["signoff/cluster.limits.toml", "signoff/cluster_common.toml"]
design = "design.json"
patience = 4

[[mode]]
name = "func"
sdc = ["constraints/cluster_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cluster_shift.sdc"]

# hardened slice, from its own run at 117.5 MHz
[[macro]]
name = "lid_slice"
lef = "$slice_views/lid_slice.lef"
gds = "$slice_views/lid_slice.gds"
report = "build/signoff_slice_full/report.json"
lib = { slow = "$slice_views/lid_slice_slow.lib", typical = "$slice_views/lid_slice_typ.lib", fast = "$slice_views/lid_slice_fast.lib" }

# Targets of release 1.3, on the workload's activity. The cluster's own
# logic is all but its macros: the slices, the receiver and the receive
# SRAMs. The mean clock arrival at the port registers is at slow, and setup
# slack stays no lower than release 1.2's.
[[goal]]
figure = "power_mw"
max = 94.5

[[goal]]
figure = "own_logic_power_mw"
value = "power_mw - macro_power_mw"
max = 11.5

[[goal]]
figure = "clock_arrival_clk_core_func_slow_1p08V_125C_ns"
max = 2.45

[[goal]]
figure = "setup_slack_ns"
min = 0.435
