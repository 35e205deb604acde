# Scan shift and four-state reset checks on layout netlists

# simulator command line
# The scripts fill in the file list, the bench's top and the seed. Timing
# paths and checks are off, so the netlist runs on the cell models' functions.
CHECK_SIMULATOR := poppy sim -nospecify --threads 4 +define+FUNCTIONAL -f {files} --top {top} --seed {seed}
CHECK_SEED ?= 1
CHECKS := build/checks

# models
KIT_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CHECK_CELLS := --cells $(KIT_MODELS)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	--cells $(KIT_MODELS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
CHECK_SLICE_MODELS := --model $(KIT_MODELS)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	--model $(KIT_MODELS)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
CHECK_CLUSTER_MODELS := $(CHECK_SLICE_MODELS) \
	--model $(KIT_MODELS)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	--model $(KIT_MODELS)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
	--model tests/xcheck/lid_rx_phy_idle.sv

# netlists
# Each check takes the netlist of the latest stage that has one, so it judges
# what is there and builds nothing. Set CHECK_SLICE_NETLIST or
# CHECK_CLUSTER_NETLIST to judge another one.
CHECK_STAGES := final route grt cts place
latest_netlist = $(or $(firstword $(wildcard $(foreach stage,$(CHECK_STAGES),build/$(1)/$(stage)/$(2).v))),build/$(1)/place/$(2).v)
CHECK_SLICE_NETLIST ?= $(call latest_netlist,slice,lid_slice)
CHECK_CLUSTER_NETLIST ?= $(call latest_netlist,cluster,lid_cluster)
CHECK_SLICE_CHAINS ?= build/slice/flow/reports/ihp-sg13g2/lid_slice/base/scan_chains.txt
CHECK_CLUSTER_CHAINS ?= build/cluster/flow/reports/ihp-sg13g2/lid_cluster/base/scan_chains.txt

.PHONY: scan-shift-slice scan-shift-cluster xcheck-slice xcheck-cluster checks-slice checks-cluster

# scan shift through every chain
scan-shift-slice:
	python3 tests/scan/scan_shift.py --netlist $(CHECK_SLICE_NETLIST) --top lid_slice \
	  --report lid_slice=$(CHECK_SLICE_CHAINS) $(CHECK_CELLS) $(CHECK_SLICE_MODELS) \
	  --simulator '$(CHECK_SIMULATOR)' --seed $(CHECK_SEED) --work $(CHECKS)/scan_shift_slice

scan-shift-cluster:
	python3 tests/scan/scan_shift.py --netlist $(CHECK_CLUSTER_NETLIST) --top lid_cluster \
	  --block $(CHECK_SLICE_NETLIST) --report lid_slice=$(CHECK_SLICE_CHAINS) \
	  --report lid_cluster=$(CHECK_CLUSTER_CHAINS) $(CHECK_CELLS) $(CHECK_CLUSTER_MODELS) \
	  --hold-high rx_rst_n --simulator '$(CHECK_SIMULATOR)' --seed $(CHECK_SEED) \
	  --work $(CHECKS)/scan_shift_cluster

# no control output unknown after reset
xcheck-slice:
	python3 tests/xcheck/xcheck.py --netlist $(CHECK_SLICE_NETLIST) --top lid_slice \
	  $(CHECK_CELLS) $(CHECK_SLICE_MODELS) \
	  --control link_ready --control pix_row_start --control status \
	  --data pix_data --exclude scan_out --pulse line_sync --random link_data \
	  --simulator '$(CHECK_SIMULATOR)' --seed $(CHECK_SEED) --work $(CHECKS)/xcheck_slice

xcheck-cluster:
	python3 tests/xcheck/xcheck.py --netlist $(CHECK_CLUSTER_NETLIST) --top lid_cluster \
	  --block $(CHECK_SLICE_NETLIST) $(CHECK_CELLS) $(CHECK_CLUSTER_MODELS) \
	  --control status --control pix_row_start --control u_rx_phy.lane_en --control u_rx_phy.rx_reset \
	  --data pix_data --data dose_out --exclude scan_out --pulse line_sync --random dose_in \
	  --hold-high rx_rst_n --simulator '$(CHECK_SIMULATOR)' --seed $(CHECK_SEED) \
	  --work $(CHECKS)/xcheck_cluster

checks-slice: scan-shift-slice xcheck-slice
checks-cluster: scan-shift-cluster xcheck-cluster

# idle power of the signed-off netlists
# The simulator starts every register at a random value, as the chip does at
# power-up, so no pin is unknown in the measured window.
IDLE_SIMULATOR := poppy sim -nospecify --threads 4 +define+FUNCTIONAL --two-state=random:{seed} \
	--two-state-module {module} -f {files} --top {top} --seed {seed}
IDLE_TIMER := sta -no_init -no_splash -threads 1 -exit
IDLE_CORNER ?= typ_1p20V_25C
IDLE_PERIOD ?= 8.5106
IDLE_SLICE_SDC ?= constraints/slice_func.sdc
IDLE_CLUSTER_SDC ?= constraints/cluster_func.sdc
IDLE_WORK ?= build/idle_power
SLICE_SIGNOFF_RUN ?= build/signoff_slice_full
CLUSTER_SIGNOFF_RUN ?= build/signoff_cluster_full
IDLE_LIBERTY := --corner $(IDLE_CORNER) --liberty-dir $(PLATFORM_DIR)/lib \
	--liberty-dir $(KIT_MODELS)/sg13g2_sram/lib --liberty-dir views
IDLE_SLICE := --block $(SLICE_SIGNOFF_RUN)/layout/final.v \
	--block-spef $(SLICE_SIGNOFF_RUN)/parasitics/$(IDLE_CORNER).spef

.PHONY: idle-power-slice idle-power-cluster idle-power

idle-power-slice:
	python3 scripts/idle_power.py --netlist $(SLICE_SIGNOFF_RUN)/layout/final.v --top lid_slice \
	  --spef $(SLICE_SIGNOFF_RUN)/parasitics/$(IDLE_CORNER).spef $(IDLE_LIBERTY) --sdc $(IDLE_SLICE_SDC) \
	  $(CHECK_CELLS) $(CHECK_SLICE_MODELS) --reset rst_n --simulator '$(IDLE_SIMULATOR)' \
	  --power-tool '$(IDLE_TIMER)' --period $(IDLE_PERIOD) --seed $(CHECK_SEED) --work $(IDLE_WORK)/slice

idle-power-cluster:
	python3 scripts/idle_power.py --netlist $(CLUSTER_SIGNOFF_RUN)/layout/final.v --top lid_cluster \
	  --spef $(CLUSTER_SIGNOFF_RUN)/parasitics/$(IDLE_CORNER).spef $(IDLE_SLICE) $(IDLE_LIBERTY) \
	  --sdc $(IDLE_CLUSTER_SDC) $(CHECK_CELLS) $(CHECK_CLUSTER_MODELS) --reset rst_n --reset rx_rst_n \
	  --fixed-power signoff/cluster_common.toml --simulator '$(IDLE_SIMULATOR)' --power-tool '$(IDLE_TIMER)' \
	  --period $(IDLE_PERIOD) --seed $(CHECK_SEED) --work $(IDLE_WORK)/cluster

idle-power: idle-power-slice idle-power-cluster
