# Timed scan shift through every chain

# netlists and delays
# The SDF files were written from the released layout's fill extraction, so
# the runs take that layout's netlists and not the latest stage's.
SCAN_TIMING_WORK := build/scan_timing
SCAN_TIMING_SDF ?= build/gatesim/sdf
SCAN_TIMING_SLICE_NETLIST ?= build/fill_timing/slice_run/layout/final.v
SCAN_TIMING_CLUSTER_NETLIST ?= build/fill_timing/cluster_run/layout/final.v
scan_timing_value_slow := max
scan_timing_value_fast := min

# The cluster SDF keeps 14 INTERCONNECT entries into the receiver's input
# pins (lanes, clk_core, rx_reset and lane_en) after its cell is taken out.
# They stay unresolved on the stand-in, which ignores those inputs.
SCAN_TIMING_CLUSTER_UNRESOLVED := 14

SCAN_TIMING_SLICE_RUNS := scan-shift-timing-slice-slow scan-shift-timing-slice-fast
SCAN_TIMING_CLUSTER_RUNS := scan-shift-timing-cluster-slow scan-shift-timing-cluster-fast

.PHONY: scan-shift-timing scan-timing-rejudge $(SCAN_TIMING_SLICE_RUNS) $(SCAN_TIMING_CLUSTER_RUNS)

# slice and cluster at both corners
scan-shift-timing: $(SCAN_TIMING_SLICE_RUNS) $(SCAN_TIMING_CLUSTER_RUNS)

$(SCAN_TIMING_SLICE_RUNS): scan-shift-timing-slice-%:
	python3 tests/scan/scan_shift.py --netlist $(SCAN_TIMING_SLICE_NETLIST) --top lid_slice \
	  --report lid_slice=$(CHECK_SLICE_CHAINS) $(CHECK_CELLS) $(CHECK_SLICE_MODELS) \
	  --sdf dut=$(SCAN_TIMING_SDF)/slice_$*.sdf --sdf-value $(scan_timing_value_$*) \
	  $(SCAN_TIMING_OPTIONS) --seed $(CHECK_SEED) --work $(SCAN_TIMING_WORK)/slice_$*

$(SCAN_TIMING_CLUSTER_RUNS): scan-shift-timing-cluster-%:
	python3 tests/scan/scan_shift.py --netlist $(SCAN_TIMING_CLUSTER_NETLIST) --top lid_cluster \
	  --block $(SCAN_TIMING_SLICE_NETLIST) --report lid_slice=$(CHECK_SLICE_CHAINS) \
	  --report lid_cluster=$(CHECK_CLUSTER_CHAINS) $(CHECK_CELLS) $(CHECK_CLUSTER_MODELS) \
	  --hold-high rx_rst_n --sdf dut=$(SCAN_TIMING_SDF)/cluster_$*.sdf --sdf-value $(scan_timing_value_$*) \
	  --unresolved $(SCAN_TIMING_CLUSTER_UNRESOLVED) $(SCAN_TIMING_OPTIONS) --seed $(CHECK_SEED) \
	  --work $(SCAN_TIMING_WORK)/cluster_$*

# judge a report again, such as a copy with a planted row
SCAN_TIMING_RUN ?= slice_slow
SCAN_TIMING_REPORT ?= $(SCAN_TIMING_WORK)/$(SCAN_TIMING_RUN)/timing_checks.tsv
scan_timing_corner = $(lastword $(subst _, ,$(SCAN_TIMING_RUN)))

scan-timing-rejudge:
	python3 tests/scan/scan_shift.py --rejudge $(SCAN_TIMING_REPORT) $(CHECK_CELLS) \
	  --sdf dut=$(SCAN_TIMING_SDF)/$(SCAN_TIMING_RUN).sdf --sdf-value $(scan_timing_value_$(scan_timing_corner)) \
	  $(SCAN_TIMING_OPTIONS) --work $(SCAN_TIMING_WORK)/rejudge_$(SCAN_TIMING_RUN)
