# Current density of the power grids of both levels

# The check reads the current of every branch from the IR runs of sign-off,
# and each branch's layer, width or cut count from the run's database, which
# the open OpenROAD's Python dumps.
DENSITY_TOOL := openroad -python -no_splash -exit
DENSITY_CHECK = python3 scripts/current_density.py --pdk-root $(PDK_ROOT) --tool '$(DENSITY_TOOL)'
DENSITY_SLICE := --level slice --nets VDD VSS --source-layer TopMetal1
DENSITY_CLUSTER := --level cluster --nets VDD VSS VDDA --config signoff/cluster_common.toml

# runs of one frequency
# A grade passes its own runs, work folder and label.
DENSITY_LABEL ?= 117.5 MHz
DENSITY_WORK ?= build/current_density
DENSITY_SLICE_RUN ?= $(SLICE_SIGNOFF_RUN)
DENSITY_CLUSTER_RUN ?= $(CLUSTER_SIGNOFF_RUN)

.PHONY: current-density current-density-$(GRADE) current-density-fault current-density-fast current-density-fast-$(GRADE)

current-density:
	@failed=""; \
	$(call fill_step,$(DENSITY_WORK)/logs/slice.log,$(DENSITY_CHECK) $(DENSITY_SLICE) --grade '$(DENSITY_LABEL)' \
	  --run $(DENSITY_SLICE_RUN) --out $(DENSITY_WORK)/slice) \
	$(call fill_step,$(DENSITY_WORK)/logs/cluster.log,$(DENSITY_CHECK) $(DENSITY_CLUSTER) --grade '$(DENSITY_LABEL)' \
	  --run $(DENSITY_CLUSTER_RUN) --out $(DENSITY_WORK)/cluster) \
	$(call fill_verdict,current density at $(DENSITY_LABEL))

current-density-$(GRADE):
	$(MAKE) --no-print-directory current-density DENSITY_LABEL='130 MHz' DENSITY_WORK=build/current_density_$(GRADE) \
	  DENSITY_SLICE_RUN=$(GRADE_SLICE_RUN) DENSITY_CLUSTER_RUN=$(GRADE_CLUSTER_RUN)

# planted fault
# VDDA's strap is necked to 1 um, half the layer's minimum width, for 14 um
# east of its pin, in a copy of the cluster's routed DEF. Sign-off's drop
# analysis runs alone on that copy, and the target passes only when the check
# finds TopMetal2 of VDDA over its limit in the neck. At any width the rules
# allow, VDDA's 30 mA stays within 16 mA/um, and no via array of this grid
# carries enough current to pass its limit on a single cut.
DENSITY_FAULT := build/current_density/fault

current-density-fault:
	python3 scripts/grid_fault.py --def $(CLUSTER)/final/$(CLUSTER_TOP).def --net VDDA --layer TopMetal2 \
	  --from-um 4 --to-um 18 --width-um 1.0 --out $(DENSITY_FAULT)/$(CLUSTER_TOP).def \
	  --expect $(DENSITY_FAULT)/expect.json
	signoff run signoff/cluster.toml --only ir -D cluster_def=$(DENSITY_FAULT)/$(CLUSTER_TOP).def \
	  --out $(DENSITY_FAULT)/signoff
	$(DENSITY_CHECK) $(DENSITY_CLUSTER) --grade '$(DENSITY_LABEL), planted fault' --run $(DENSITY_FAULT)/signoff \
	  --expect $(DENSITY_FAULT)/expect.json --out $(DENSITY_FAULT)/check

# the fast corner's current
# Each level's workload power at the fast corner, on the extraction without
# fill, against the same at the typical corner, scales the worst density
# ratio as an estimate. The SRAMs' fast Liberty is named for -55 C.
DENSITY_FAST := --corner fast_1p32V_m40C --macro-corner fast_1p32V_m55C

current-density-fast:
	@failed=""; \
	$(call fill_step,$(DENSITY_WORK)/logs/slice_power_fast.log,$(FILL_POWER) $(FILL_POWER_SLICE) $(DENSITY_FAST) \
	  --run $(FILL_WORK)/slice_nofill --work $(DENSITY_WORK)/slice_power_fast) \
	$(call fill_step,$(DENSITY_WORK)/logs/cluster_power_fast.log,$(FILL_POWER) $(FILL_POWER_CLUSTER) $(DENSITY_FAST) \
	  --run $(FILL_WORK)/cluster_nofill --work $(DENSITY_WORK)/cluster_power_fast \
	  --block lid_slice=$(DENSITY_WORK)/slice_power_fast/fill_power.json) \
	$(call fill_step,$(DENSITY_WORK)/logs/slice_fast.log,python3 scripts/corner_current.py \
	  --summary $(DENSITY_WORK)/slice/summary.json --typical $(FILL_WORK)/slice_power_nofill/fill_power.json \
	  --fast $(DENSITY_WORK)/slice_power_fast/fill_power.json --out $(DENSITY_WORK)/slice_fast.json) \
	$(call fill_step,$(DENSITY_WORK)/logs/cluster_fast.log,python3 scripts/corner_current.py \
	  --summary $(DENSITY_WORK)/cluster/summary.json --typical $(FILL_WORK)/cluster_power_nofill/fill_power.json \
	  --fast $(DENSITY_WORK)/cluster_power_fast/fill_power.json --out $(DENSITY_WORK)/cluster_fast.json) \
	$(call fill_verdict,fast corner current at $(DENSITY_LABEL))

current-density-fast-$(GRADE):
	$(MAKE) --no-print-directory current-density-fast DENSITY_LABEL='130 MHz' DENSITY_WORK=build/current_density_$(GRADE) \
	  $(GRADE_FILL) FILL_POWER_PERIOD=7.6923
