# Flat timing and summed IR drop on the sign-off runs of both levels

# layout tool command line
# Each mode and corner runs in a session of its own with one thread, and
# FLAT_JOBS sessions run side by side.
FLAT_TIMING_TOOL := /usr/local/bin/laypnr -no_init -no_splash -threads 1 -exit
FLAT_JOBS ?= 4

# run folders of the two levels
SLICE_SIGNOFF_RUN ?= build/signoff_slice_full
CLUSTER_SIGNOFF_RUN ?= build/signoff_cluster_full

.PHONY: flat-timing ir-sum

flat-timing:
	python3 scripts/flat_timing.py --slice-run $(SLICE_SIGNOFF_RUN) --cluster-run $(CLUSTER_SIGNOFF_RUN) \
	  --tool '$(FLAT_TIMING_TOOL)' --jobs $(FLAT_JOBS) --work build/flat $(FLAT_TIMING_OPTIONS)

ir-sum:
	python3 scripts/ir_sum.py --slice-run $(SLICE_SIGNOFF_RUN) --cluster-run $(CLUSTER_SIGNOFF_RUN)
