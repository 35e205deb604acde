# Timing and power of both levels with their metal fill

# sign-off runs and filled layouts
FILL_SLICE_RUN ?= build/signoff_slice_full
FILL_CLUSTER_RUN ?= build/signoff_cluster_full
FILL_SLICE_GDS ?= build/slice/fill/lid_slice.gds
FILL_CLUSTER_GDS ?= build/cluster/fill/lid_cluster.gds
FILL_WORK := build/fill_timing

# tools
# Each extraction, timing or power session runs with one thread, and
# FILL_JOBS timing sessions run side by side.
FILL_TIMING_PYTHON ?= $(or $(PYTHON_EXE),python3)
FILL_EXTRACTOR := openroad -no_splash -no_init -threads 1 -exit
FILL_POWER_TOOL := sta -no_init -no_splash -threads 1 -exit
FILL_JOBS ?= 4
FILL_LAYER_PROPERTIES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
FILL_SLICE_VIEWS ?= $(or $(CLUSTER_SLICE_VIEWS),build/cluster/slice_views)

# targets
# The slice carries no TopMetal2, so only the cluster must fill it. Arrivals
# at the port registers may move by 5 ps at slow, the slice's port skew may
# reach 0.058 ns, and power and the slice's clock network keep release 1.3's
# targets, which a grade sets anew.
FILL_SLICE_LAYERS := Metal1,Metal2,Metal3,Metal4,Metal5,TopMetal1
FILL_CLUSTER_LAYERS := $(FILL_SLICE_LAYERS),TopMetal2
FILL_ARRIVAL_CHANGE := 0.005
FILL_SLICE_PORT_SKEW := 0.058
FILL_SLICE_POWER ?= 10.5
FILL_SLICE_CLOCK_POWER ?= 3.5
FILL_CLUSTER_OWN_POWER ?= 11.5
FILL_CLUSTER_POWER ?= 94.5

# $(call fill_step,LOG,COMMAND) runs one step with its output shown and kept
# in LOG, and notes a failure without stopping the steps after it. Every
# step of a target runs in one shell, which keeps the list of failures.
fill_step = mkdir -p $(dir $(1)); $(2) 2>&1 | tee $(1); \
	if [ $${PIPESTATUS[0]} -ne 0 ]; then failed="$$failed $(notdir $(basename $(1)))"; fi;

# $(call fill_summary,TITLE,LOGS) prints the rows of the logs that carry a
# verdict, each behind the name of its log.
fill_summary = echo; echo "== $(1)"; for log in $(2); do \
	grep -E '  (met|missed)$$' $$log | grep -v -E 'asynchronous|path delay|receiver setup' \
	| sed "s|^|$$(basename $$log .log)  |"; done;

# $(call fill_verdict,NAME) fails the recipe if a step failed.
fill_verdict = if [ -n "$$failed" ]; then echo "FAIL $(1):$$failed"; exit 1; fi; echo "PASS $(1)"

# timing and power command lines
FILL_LEVEL_TIMING = python3 scripts/level_timing.py --tool '$(FLAT_TIMING_TOOL)' --jobs $(FILL_JOBS) \
	--clock-arrival clk_core
FILL_SLICE_FUNC ?= constraints/slice_func.sdc
FILL_CLUSTER_FUNC ?= constraints/cluster_func.sdc
FILL_SLICE_MODES = --top lid_slice --sdc func=$(FILL_SLICE_FUNC) --sdc shift=constraints/slice_shift.sdc
FILL_CLUSTER_MODES = --top lid_cluster --sdc func=$(FILL_CLUSTER_FUNC) \
	--sdc shift=constraints/cluster_shift.sdc --liberty slow=$(FILL_SLICE_VIEWS)/lid_slice_slow.lib \
	--liberty fast=$(FILL_SLICE_VIEWS)/lid_slice_fast.lib
FILL_COMPARE := --label 'with fill' --reference-label 'without fill'

# Power runs at the core clock's period on the workload's activity of each
# level's sign-off run. A grade sets the period and names its own workload's
# activity files.
FILL_POWER_PERIOD ?= 8.5106
FILL_SLICE_ACTIVITY ?= $(FILL_SLICE_RUN)/activity/activity.tcl
FILL_CLUSTER_ACTIVITY ?= $(FILL_CLUSTER_RUN)/activity/activity.tcl
FILL_POWER = python3 scripts/fill_power.py --tool '$(FILL_POWER_TOOL)' --liberty-dir $(PLATFORM_DIR)/lib \
	--liberty-dir $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib --liberty-dir views \
	--liberty-dir $(FILL_SLICE_VIEWS) --period $(FILL_POWER_PERIOD)
FILL_POWER_SLICE = --top lid_slice --sdc $(FILL_SLICE_FUNC) --activity $(FILL_SLICE_ACTIVITY) \
	--signoff-report $(FILL_SLICE_RUN)/report.json
FILL_POWER_CLUSTER = --top lid_cluster --sdc $(FILL_CLUSTER_FUNC) --activity $(FILL_CLUSTER_ACTIVITY) \
	--signoff-report $(FILL_CLUSTER_RUN)/report.json --fixed-power signoff/cluster_common.toml \
	--net-group dose 'dose_in[*] dose_out[*]' 'u_dose_pipe.*/D u_dose_pipe.*/Q' \
	$(foreach index,0 1 2 3,--net-group link_slice$(index) '' 'u_slice$(index)/link_*')

.PHONY: fill-parasitics fill-count-check fill-timing fill-power

# extraction of each level without and with its fill
# The extraction without fill must equal sign-off's net by net, which shows
# that the fill extraction differs from sign-off's by the fill alone.
fill-parasitics:
	@failed=""; \
	$(call fill_step,$(FILL_WORK)/logs/slice_nofill.log,python3 scripts/fill_parasitics.py --run $(FILL_SLICE_RUN) \
	  --top lid_slice --without-fill --layer-properties $(FILL_LAYER_PROPERTIES) --tool '$(FILL_EXTRACTOR)' \
	  --out $(FILL_WORK)/slice_nofill) \
	$(call fill_step,$(FILL_WORK)/logs/cluster_nofill.log,python3 scripts/fill_parasitics.py --run $(FILL_CLUSTER_RUN) \
	  --top lid_cluster --without-fill --layer-properties $(FILL_LAYER_PROPERTIES) --tool '$(FILL_EXTRACTOR)' \
	  --out $(FILL_WORK)/cluster_nofill) \
	$(call fill_step,$(FILL_WORK)/logs/slice_fill.log,$(FILL_TIMING_PYTHON) scripts/fill_parasitics.py \
	  --run $(FILL_SLICE_RUN) --top lid_slice --gds $(FILL_SLICE_GDS) --layers $(FILL_SLICE_LAYERS) \
	  --layer-properties $(FILL_LAYER_PROPERTIES) --tool '$(FILL_EXTRACTOR)' --out $(FILL_WORK)/slice_run) \
	$(call fill_step,$(FILL_WORK)/logs/cluster_fill.log,$(FILL_TIMING_PYTHON) scripts/fill_parasitics.py \
	  --run $(FILL_CLUSTER_RUN) --top lid_cluster --gds $(FILL_CLUSTER_GDS) --layers $(FILL_CLUSTER_LAYERS) \
	  --layer-properties $(FILL_LAYER_PROPERTIES) --tool '$(FILL_EXTRACTOR)' --out $(FILL_WORK)/cluster_run) \
	$(call fill_verdict,fill parasitics)

# The shape count must fail on a database that the fill was left out of.
fill-count-check:
	@mkdir -p $(FILL_WORK)/logs
	@if $(FILL_TIMING_PYTHON) scripts/fill_parasitics.py --run $(FILL_SLICE_RUN) --top lid_slice --gds $(FILL_SLICE_GDS) \
	  --layers $(FILL_SLICE_LAYERS) --layer-properties $(FILL_LAYER_PROPERTIES) --tool '$(FILL_EXTRACTOR)' \
	  --out $(FILL_WORK)/slice_count_check --skip-insertion > $(FILL_WORK)/logs/count_check.log 2>&1; then \
	  echo "FAIL fill-count-check: the extraction passed without its fill (see $(FILL_WORK)/logs/count_check.log)"; \
	  exit 1; fi
	@if ! grep -q ' differs$$' $(FILL_WORK)/logs/count_check.log; then \
	  echo "FAIL fill-count-check: the extraction failed before the count (see $(FILL_WORK)/logs/count_check.log)"; \
	  exit 1; fi
	@grep -E '^(layer|Metal|TopMetal|FAIL)' $(FILL_WORK)/logs/count_check.log
	@echo "PASS fill-count-check: a database without its fill fails the shape count"

# level timing alone and flat timing, without and with the fill
fill-timing: fill-parasitics
	@failed=""; \
	$(call fill_step,$(FILL_WORK)/logs/slice_timing_nofill.log,$(FILL_LEVEL_TIMING) $(FILL_SLICE_MODES) \
	  --run $(FILL_WORK)/slice_nofill --work $(FILL_WORK)/slice_timing_nofill \
	  --figures $(FILL_WORK)/slice_timing_nofill/figures.json) \
	$(call fill_step,$(FILL_WORK)/logs/cluster_timing_nofill.log,$(FILL_LEVEL_TIMING) $(FILL_CLUSTER_MODES) \
	  --run $(FILL_WORK)/cluster_nofill --work $(FILL_WORK)/cluster_timing_nofill \
	  --figures $(FILL_WORK)/cluster_timing_nofill/figures.json) \
	$(call fill_step,$(FILL_WORK)/logs/flat_nofill.log,python3 scripts/flat_timing.py \
	  --slice-run $(FILL_WORK)/slice_nofill --cluster-run $(FILL_WORK)/cluster_nofill --tool '$(FLAT_TIMING_TOOL)' \
	  --sdc func=$(FILL_CLUSTER_FUNC) --jobs $(FILL_JOBS) --work $(FILL_WORK)/flat_nofill --figures $(FILL_WORK)/flat_nofill/figures.json) \
	$(call fill_step,$(FILL_WORK)/logs/slice.log,$(FILL_LEVEL_TIMING) $(FILL_SLICE_MODES) \
	  --run $(FILL_WORK)/slice_run --work $(FILL_WORK)/slice_timing --figures $(FILL_WORK)/slice_timing/figures.json \
	  --reference $(FILL_WORK)/slice_timing_nofill/figures.json $(FILL_COMPARE) \
	  --max-arrival-change $(FILL_ARRIVAL_CHANGE) --max-port-skew $(FILL_SLICE_PORT_SKEW)) \
	$(call fill_step,$(FILL_WORK)/logs/cluster.log,$(FILL_LEVEL_TIMING) $(FILL_CLUSTER_MODES) \
	  --run $(FILL_WORK)/cluster_run --work $(FILL_WORK)/cluster_timing \
	  --figures $(FILL_WORK)/cluster_timing/figures.json \
	  --reference $(FILL_WORK)/cluster_timing_nofill/figures.json $(FILL_COMPARE) \
	  --max-arrival-change $(FILL_ARRIVAL_CHANGE)) \
	$(call fill_step,$(FILL_WORK)/logs/flat.log,python3 scripts/flat_timing.py \
	  --slice-run $(FILL_WORK)/slice_run --cluster-run $(FILL_WORK)/cluster_run --tool '$(FLAT_TIMING_TOOL)' \
	  --sdc func=$(FILL_CLUSTER_FUNC) --jobs $(FILL_JOBS) --work $(FILL_WORK)/flat --figures $(FILL_WORK)/flat/figures.json \
	  --reference $(FILL_WORK)/flat_nofill/figures.json $(FILL_COMPARE)) \
	$(call fill_summary,timing with fill,$(addprefix $(FILL_WORK)/logs/,slice.log cluster.log flat.log)) \
	$(call fill_verdict,fill timing)

# power on the workload without and with the fill
# Each run reads the netlist with the decap and fill cells that the
# extraction writes. Without fill, each level must come within 1% of
# sign-off's figures, and with fill, its own figures must meet the targets.
fill-power: fill-parasitics
	@failed=""; \
	$(call fill_step,$(FILL_WORK)/logs/slice_power_nofill.log,$(FILL_POWER) $(FILL_POWER_SLICE) \
	  --run $(FILL_WORK)/slice_nofill --work $(FILL_WORK)/slice_power_nofill --match-signoff 1) \
	$(call fill_step,$(FILL_WORK)/logs/cluster_power_nofill.log,$(FILL_POWER) $(FILL_POWER_CLUSTER) \
	  --run $(FILL_WORK)/cluster_nofill --work $(FILL_WORK)/cluster_power_nofill --match-signoff 1 \
	  --block lid_slice=$(FILL_WORK)/slice_power_nofill/fill_power.json) \
	$(call fill_step,$(FILL_WORK)/logs/slice_power.log,$(FILL_POWER) $(FILL_POWER_SLICE) \
	  --run $(FILL_WORK)/slice_run --work $(FILL_WORK)/slice_power \
	  --reference $(FILL_WORK)/slice_power_nofill/fill_power.json $(FILL_COMPARE) \
	  --target total_mw=$(FILL_SLICE_POWER) --target clock_mw=$(FILL_SLICE_CLOCK_POWER)) \
	$(call fill_step,$(FILL_WORK)/logs/cluster_power.log,$(FILL_POWER) $(FILL_POWER_CLUSTER) \
	  --run $(FILL_WORK)/cluster_run --work $(FILL_WORK)/cluster_power \
	  --block lid_slice=$(FILL_WORK)/slice_power/fill_power.json \
	  --reference $(FILL_WORK)/cluster_power_nofill/fill_power.json $(FILL_COMPARE) \
	  --target own_logic_mw=$(FILL_CLUSTER_OWN_POWER) --target total_mw=$(FILL_CLUSTER_POWER)) \
	$(call fill_summary,power with fill,$(addprefix $(FILL_WORK)/logs/,slice_power.log cluster_power.log)) \
	$(call fill_verdict,fill power)
