# Timing-annotated gate simulation of the routed netlists

# Both levels' extraction runs with their fill, as the fill timing and
# power checks write them after sign-off.
GATE_WORK := build/gatesim
GATE_SLICE_RUN ?= build/fill_timing/slice_run
GATE_CLUSTER_RUN ?= build/fill_timing/cluster_run
GATE_SLICE_RUN_130 ?= build/fill_timing_130/slice_run
GATE_CLUSTER_RUN_130 ?= build/fill_timing_130/cluster_run
GATE_SDF := $(GATE_WORK)/sdf
GATE_SDF_130 := $(GATE_WORK)/sdf_130
GATE_LISTED ?= build/sample_times/listed_checks.json

# The planted fault raises the setup limit on D of one dose bus flop, which
# no expected class covers and whose D changes in every cycle of the
# workload, to 90% of the period.
GATE_FAULT_FLOP := u_dose_pipe.north_stage[12]$$_DFF_P_
GATE_FAULT_LIMIT := 7.66

# $(call gate_sim,CORNER,SELECTION,PERIOD,DESIGN,SDF,SLICE_RUN,CLUSTER_RUN,WORK,MORE)
# runs every bench run of DESIGN at one corner. The grade names the case of
# the listed bench checks.
gate_grade = $(if $(filter 7.6923,$(1)),130,117)
gate_sim = python3 scripts/gate_sim.py --design $(4) --corner $(1) --selection $(2) --period $(3) --sdf-dir $(5) \
	--case $(1)_$(call gate_grade,$(3)) \
	--slice-netlist $(6)/layout/final.v --cluster-netlist $(7)/layout/final.v \
	--listed $(GATE_LISTED) --simulator '$(GATESIM_SIMULATOR)' --sdf-option '$(GATESIM_SDF_OPTION)' \
	--threads $(GATESIM_THREADS) --jobs $(GATESIM_JOBS) --work $(8) $(9)

.PHONY: gate-sdf gate-sim-slow gate-sim-fast gate-sim-slow-130 gate-sim-fault gate-sim-classes gate-sim

# delays of every corner at both grades
gate-sdf:
	python3 scripts/gate_sdf.py --slice-run $(GATE_SLICE_RUN) --cluster-run $(GATE_CLUSTER_RUN) \
	  --slice-sdc constraints/slice_func.sdc --cluster-sdc constraints/cluster_func.sdc \
	  --tool '$(FLAT_TIMING_TOOL)' --jobs $(FLAT_JOBS) --work $(GATE_SDF)
	python3 scripts/gate_sdf.py --slice-run $(GATE_SLICE_RUN_130) --cluster-run $(GATE_CLUSTER_RUN_130) \
	  --slice-sdc constraints/slice_func_130.sdc --cluster-sdc constraints/cluster_func_130.sdc \
	  --corners slow --tool '$(FLAT_TIMING_TOOL)' --jobs $(FLAT_JOBS) --work $(GATE_SDF_130)

# every bench run at slow and fast at 117.5 MHz, and at slow at 130 MHz
gate-sim-slow:
	$(call gate_sim,slow,max,8.5106,design.json,$(GATE_SDF),$(GATE_SLICE_RUN),$(GATE_CLUSTER_RUN),$(GATE_WORK)/slow)

gate-sim-fast:
	$(call gate_sim,fast,min,8.5106,design.json,$(GATE_SDF),$(GATE_SLICE_RUN),$(GATE_CLUSTER_RUN),$(GATE_WORK)/fast)

gate-sim-slow-130:
	$(call gate_sim,slow,max,7.6923,designs/cluster_130.json,$(GATE_SDF_130),$(GATE_SLICE_RUN_130),$(GATE_CLUSTER_RUN_130),\
	  $(GATE_WORK)/slow_130)

# The check must name the planted flop, and nothing else, outside the classes.
gate-sim-fault:
	python3 scripts/gate_fault.py --sdf $(GATE_SDF)/cluster_slow.sdf --instance '$(GATE_FAULT_FLOP)' \
	  --limit $(GATE_FAULT_LIMIT) --out $(GATE_WORK)/fault/cluster_slow.sdf
	$(call gate_sim,slow,max,8.5106,design.json,$(GATE_SDF),$(GATE_SLICE_RUN),$(GATE_CLUSTER_RUN),$(GATE_WORK)/fault/runs,\
	  --runs workload --cluster-sdf $(GATE_WORK)/fault/cluster_slow.sdf --expect-unexpected '$(GATE_FAULT_FLOP)')

# Each expected class must match at least one event over the three sets, and
# the events of each class are listed by register.
gate-sim-classes:
	python3 scripts/gate_classes.py $(GATE_WORK)/slow/summary.json $(GATE_WORK)/fast/summary.json \
	  $(GATE_WORK)/slow_130/summary.json --by-flop $(GATE_WORK)/classes_by_flop.tsv

# The whole timed simulation: delays, sample times, the three sets, their
# classes, the fault, the timed scan shift and the glitch power of both
# grades with its fault. Every step runs, and the target fails if any
# failed.
GATE_STEPS := gate-sdf sample-times gate-sim-slow gate-sim-fast gate-sim-slow-130 gate-sim-classes gate-sim-fault \
	scan-shift-timing glitch-power glitch-power-130 glitch-power-fault

gate-sim:
	@$(call run_steps,$(GATE_STEPS))
