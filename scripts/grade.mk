# The 130 MHz grade: its own checks, and the worst paths at both frequencies

GRADE := 130
GRADE_SLICE_FUNC := constraints/slice_func_$(GRADE).sdc
GRADE_CLUSTER_FUNC := constraints/cluster_func_$(GRADE).sdc
GRADE_SLICE_RUN := build/signoff_slice_$(GRADE)_full
GRADE_CLUSTER_RUN := build/signoff_cluster_$(GRADE)_full

.PHONY: signoff-slice-$(GRADE) signoff-cluster-$(GRADE) flat-timing-$(GRADE) ir-sum-$(GRADE) fill-timing-$(GRADE) \
	fill-power-$(GRADE) idle-power-$(GRADE) workload-1p9-$(GRADE) path-groups

# whole sign-off of both levels at the grade
# GRADE_SIGNOFF_ARGS=--record renews the recorded figures after a change.
GRADE_SIGNOFF_ARGS ?=

signoff-slice-$(GRADE): $(SLICE)/stamps/fill.done $(SLICE)/stamps/views.done receiver-views
	signoff run signoff/slice_$(GRADE).toml $(GRADE_SIGNOFF_ARGS) --out $(GRADE_SLICE_RUN)

signoff-cluster-$(GRADE): $(CLUSTER)/stamps/fill.done receiver-views
	signoff run signoff/cluster_$(GRADE).toml $(GRADE_SIGNOFF_ARGS) --out $(GRADE_CLUSTER_RUN)

# the 1.9:1 workload at the grade, with lines as far apart as the input needs
workload-1p9-$(GRADE):
	bash scripts/workload_130_1p9.sh

# flat timing and the drop of both levels at the grade
flat-timing-$(GRADE):
	python3 scripts/flat_timing.py --slice-run $(GRADE_SLICE_RUN) --cluster-run $(GRADE_CLUSTER_RUN) \
	  --sdc func=$(GRADE_CLUSTER_FUNC) --tool '$(FLAT_TIMING_TOOL)' --jobs $(FLAT_JOBS) --work build/flat_$(GRADE)

ir-sum-$(GRADE):
	python3 scripts/ir_sum.py --slice-run $(GRADE_SLICE_RUN) --cluster-run $(GRADE_CLUSTER_RUN)

# power with the clocks running and no rows arriving, at the grade
idle-power-$(GRADE):
	$(MAKE) --no-print-directory idle-power SLICE_SIGNOFF_RUN=$(GRADE_SLICE_RUN) CLUSTER_SIGNOFF_RUN=$(GRADE_CLUSTER_RUN) \
	  IDLE_PERIOD=7.6923 IDLE_SLICE_SDC=$(GRADE_SLICE_FUNC) IDLE_CLUSTER_SDC=$(GRADE_CLUSTER_FUNC) \
	  IDLE_WORK=build/idle_power_$(GRADE)

# timing and power with the fill at the grade
# The grade's sign-off runs give the databases, the workload's activity and
# the figures without fill, and power meets the grade's targets (physical
# plan, Release 1.5).
GRADE_FILL = FILL_WORK=build/fill_timing_$(GRADE) FILL_SLICE_RUN=$(GRADE_SLICE_RUN) FILL_CLUSTER_RUN=$(GRADE_CLUSTER_RUN) \
	FILL_SLICE_FUNC=$(GRADE_SLICE_FUNC) FILL_CLUSTER_FUNC=$(GRADE_CLUSTER_FUNC)

fill-timing-$(GRADE):
	$(MAKE) --no-print-directory fill-timing $(GRADE_FILL)

fill-power-$(GRADE):
	$(MAKE) --no-print-directory fill-power $(GRADE_FILL) FILL_POWER_PERIOD=7.6923 \
	  FILL_SLICE_POWER=11.0 FILL_SLICE_CLOCK_POWER=3.9 FILL_CLUSTER_OWN_POWER=13.1 FILL_CLUSTER_POWER=98.5

# worst paths by cause
# Each level alone and the flat cluster are timed on sign-off's extraction
# and on the fill extraction, at 117.5 MHz and at the grade, with the worst
# path of each endpoint written out. Timing misses are the figures here, so
# a session's own verdict does not stop the target, but a session that wrote
# no paths fails it in the grouping.
PATHS := build/path_groups
PATH_COUNT := 3000
PATH_LEVEL = python3 scripts/level_timing.py --tool '$(FLAT_TIMING_TOOL)' --jobs $(FLAT_JOBS) \
	--endpoint-paths $(PATH_COUNT)
PATH_SLICE_VIEWS := --liberty slow=$(FILL_SLICE_VIEWS)/lid_slice_slow.lib --liberty fast=$(FILL_SLICE_VIEWS)/lid_slice_fast.lib
PATH_EXTRACTIONS := nofill fill
path_slice_run = $(if $(filter fill,$(1)),$(FILL_WORK)/slice_run,$(SLICE_SIGNOFF_RUN))
path_cluster_run = $(if $(filter fill,$(1)),$(FILL_WORK)/cluster_run,$(CLUSTER_SIGNOFF_RUN))
path_slice_func = $(if $(filter $(GRADE),$(1)),$(GRADE_SLICE_FUNC),constraints/slice_func.sdc)
path_cluster_func = $(if $(filter $(GRADE),$(1)),$(GRADE_CLUSTER_FUNC),constraints/cluster_func.sdc)

# $(call path_sessions,FREQUENCY,EXTRACTION) times the slice, the cluster and the flat cluster
define path_sessions
	-$(PATH_LEVEL) --top lid_slice --sdc func=$(call path_slice_func,$(1)) --sdc shift=constraints/slice_shift.sdc \
	  --run $(call path_slice_run,$(2)) --work $(PATHS)/$(1)_$(2)/slice > $(PATHS)/$(1)_$(2)_slice.log 2>&1
	-$(PATH_LEVEL) --top lid_cluster --sdc func=$(call path_cluster_func,$(1)) --sdc shift=constraints/cluster_shift.sdc \
	  $(PATH_SLICE_VIEWS) --run $(call path_cluster_run,$(2)) --work $(PATHS)/$(1)_$(2)/cluster \
	  > $(PATHS)/$(1)_$(2)_cluster.log 2>&1
	-python3 scripts/flat_timing.py --slice-run $(call path_slice_run,$(2)) --cluster-run $(call path_cluster_run,$(2)) \
	  --sdc func=$(call path_cluster_func,$(1)) --tool '$(FLAT_TIMING_TOOL)' --jobs $(FLAT_JOBS) \
	  --endpoint-paths $(PATH_COUNT) --work $(PATHS)/$(1)_$(2)/flat > $(PATHS)/$(1)_$(2)_flat.log 2>&1

endef

# $(call path_report,FREQUENCY,EXTRACTION,KIND,CORNER) groups one kind of path of the three sessions
path_report = python3 scripts/path_groups.py --kind $(3) \
	$(foreach level,slice cluster flat,--session $(level)=$(PATHS)/$(1)_$(2)/$(level)/func_$(4)) \
	--json $(PATHS)/$(1)_$(2)_$(3).json > $(PATHS)/$(1)_$(2)_$(3).txt

path-groups:
	@rm -rf $(PATHS) && mkdir -p $(PATHS)
	$(foreach frequency,117 $(GRADE),$(foreach extraction,$(PATH_EXTRACTIONS),$(call path_sessions,$(frequency),$(extraction))))
	$(foreach frequency,117 $(GRADE),$(call path_report,$(frequency),fill,setup,slow) &&) true
	$(foreach frequency,117 $(GRADE),$(call path_report,$(frequency),nofill,setup,slow) &&) true
	$(foreach frequency,117 $(GRADE),$(call path_report,$(frequency),nofill,hold,fast) &&) true
	@for report in $(PATHS)/*.txt; do echo "== $$report"; cat $$report; done
