# Drive and sample times of the testbench against the routed delays

# The fill extraction of both levels, timed at slow and fast for both grades.
SAMPLE_TIMES_SLICE_RUN ?= build/fill_timing/slice_run
SAMPLE_TIMES_CLUSTER_RUN ?= build/fill_timing/cluster_run

.PHONY: sample-times

sample-times:
	python3 scripts/sample_times.py --slice-run $(SAMPLE_TIMES_SLICE_RUN) --cluster-run $(SAMPLE_TIMES_CLUSTER_RUN) \
	  --tool '$(FLAT_TIMING_TOOL)' --jobs 2 --work build/sample_times
