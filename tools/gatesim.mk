# Timing-annotated gate simulation: the simulator's command lines

# One testbench run on the routed netlists with their delays. Negative
# timing check limits act, and notifiers rest for the whole run, so that no
# violation turns a register unknown; every violation goes to the report.
# The scripts fill in the files, seed, delay options, report, threads and
# the run's plusargs.
GATESIM_SIMULATOR := poppy sim -f {files} --top lid_cluster_tb --top gatesim_monitor --seed {seed} -neg_tchk \
	+no_notifier {sdf} -tchk_report {report} --threads {threads} {plusargs}
GATESIM_SDF_OPTION := -sdf {selection}:{scope}={file}
# One run keeps about one core busy whatever its thread count, so six run
# side by side with two threads each.
GATESIM_THREADS ?= 2
GATESIM_JOBS ?= 6
