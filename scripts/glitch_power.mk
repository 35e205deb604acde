# Glitch power of both levels on the workload

# The workload runs on the routed netlists with the fill extraction's
# typical delays, and once more at zero delay. Both activities go through
# the fill power session, and the zero-delay one must reproduce sign-off's.
GLITCH_WORK := build/glitch_power
GLITCH_GRADE ?= 117
GLITCH_PLUSARGS ?= +test=workload +period_ns=8.5106
GLITCH_THREADS ?= 4
GLITCH_CLUSTER_SDF ?= build/gatesim/sdf/cluster_typ.sdf
GLITCH_SLICE_SDF ?= build/gatesim/sdf/slice_typ.sdf
GLITCH_SLICE_NETLIST = $(FILL_WORK)/slice_run/layout/final.v
GLITCH_CLUSTER_NETLIST = $(FILL_WORK)/cluster_run/layout/final.v
GLITCH_LIBERTY = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib

# sources in the order the simulator reads them
# The memories keep their specify blocks, so FUNCTIONAL stays undefined.
GLITCH_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
GLITCH_SOURCES = $(GLITCH_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(GLITCH_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(GLITCH_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(GLITCH_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	$(GLITCH_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
	$(GLITCH_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
	$(GLITCH_SLICE_NETLIST) $(GLITCH_CLUSTER_NETLIST) \
	tb/lid_rx_phy_model.sv tb/lid_tb_pkg.sv tb/lid_cluster_tb.sv

# power sessions of the fill power figures
GLITCH_POWER_SLICE = $(FILL_POWER) --top lid_slice --sdc $(FILL_SLICE_FUNC) \
	--signoff-report $(FILL_SLICE_RUN)/report.json --run $(FILL_WORK)/slice_run
GLITCH_POWER_CLUSTER = $(FILL_POWER) --top lid_cluster --sdc $(FILL_CLUSTER_FUNC) \
	--signoff-report $(FILL_CLUSTER_RUN)/report.json --fixed-power signoff/cluster_common.toml \
	--run $(FILL_WORK)/cluster_run

GLITCH_ARGS = --grade $(GLITCH_GRADE) --work $(GLITCH_WORK)/$(GLITCH_GRADE) $(addprefix --source ,$(GLITCH_SOURCES)) \
	--timed '$(GLITCH_SIMULATOR_TIMED)' --zero '$(GLITCH_SIMULATOR_ZERO)' --plusargs '$(GLITCH_PLUSARGS)' \
	--threads $(GLITCH_THREADS) --converter '$(GLITCH_CONVERTER)' --liberty $(GLITCH_LIBERTY) \
	--level slice lid_cluster_tb.dut.u_slice0 $(GLITCH_SLICE_NETLIST) lid_slice \
	--level cluster lid_cluster_tb.dut $(GLITCH_CLUSTER_NETLIST) lid_cluster \
	--signoff-activity slice $(FILL_SLICE_ACTIVITY) --signoff-activity cluster $(FILL_CLUSTER_ACTIVITY) \
	--power slice "$(GLITCH_POWER_SLICE)" --power cluster "$(GLITCH_POWER_CLUSTER)" \
	--goal slice.total_mw=$(FILL_SLICE_POWER) --goal slice.clock_mw=$(FILL_SLICE_CLOCK_POWER) \
	--goal cluster.own_logic_mw=$(FILL_CLUSTER_OWN_POWER) --goal cluster.total_mw=$(FILL_CLUSTER_POWER)

.PHONY: glitch-power glitch-power-$(GRADE) glitch-power-fault

glitch-power:
	python3 scripts/glitch_power.py $(GLITCH_ARGS)

# The grade runs its own workload case at its period against its own
# sign-off activity and goals.
glitch-power-$(GRADE):
	$(MAKE) --no-print-directory glitch-power $(GRADE_FILL) FILL_POWER_PERIOD=7.6923 \
	  FILL_SLICE_POWER=11.0 FILL_SLICE_CLOCK_POWER=3.9 FILL_CLUSTER_OWN_POWER=13.1 FILL_CLUSTER_POWER=98.5 \
	  GLITCH_GRADE=$(GRADE) GLITCH_PLUSARGS='+test=workload +case=workload_$(GRADE) +period_ns=7.6923'

# The check against sign-off must fail when the cluster's zero-delay
# toggles are 2% high. It takes the runs of glitch-power where they passed.
glitch-power-fault:
	@mkdir -p $(GLITCH_WORK)/$(GLITCH_GRADE)
	@if python3 scripts/glitch_power.py $(GLITCH_ARGS) --reuse-runs --only-check --fault scale:cluster:1.02 \
	  > $(GLITCH_WORK)/$(GLITCH_GRADE)/fault.log 2>&1; then \
	  echo "FAIL glitch-power-fault: the check passed 2% extra toggles (see $(GLITCH_WORK)/$(GLITCH_GRADE)/fault.log)"; \
	  exit 1; fi
	@if ! grep -q 'outside 1%' $(GLITCH_WORK)/$(GLITCH_GRADE)/fault.log; then \
	  echo "FAIL glitch-power-fault: the check failed before the comparison (see $(GLITCH_WORK)/$(GLITCH_GRADE)/fault.log)"; \
	  exit 1; fi
	@grep -E '^(cluster|slice|FAIL)' $(GLITCH_WORK)/$(GLITCH_GRADE)/fault.log
	@echo "PASS glitch-power-fault: 2% extra toggles fail the check against sign-off"
