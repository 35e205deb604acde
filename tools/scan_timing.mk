# Timed scan shift on layout netlists

# simulator command line
# Notifiers rest and negative limits act, so every violation is judged from
# the report and not by X. FUNCTIONAL stays undefined because it removes the
# SRAM models' specify blocks. The run keeps to one thread, which is as fast
# as four here, so that the four runs can go side by side.
SCAN_TIMING_THREADS ?= 1
SCAN_TIMING_SIMULATOR := poppy sim --threads $(SCAN_TIMING_THREADS) -neg_tchk +no_notifier {annotations} \
	-tchk_report {timing_report} -f {files} --top {top} --seed {seed}

# annotation and report
SCAN_TIMING_SDF_OPTION := -sdf {value}:{scope}={file}
SCAN_TIMING_ANNOTATION := \[sdf\] (?P<file>\S+) \(.*?\): cells (?P<matched>\d+)/(?P<cells>\d+) matched.*?; \
IOPATH (?P<iopaths>\d+) \((?P<iopaths_applied>\d+) applied\); \
INTERCONNECT/PORT \d+ \(\d+ applied, (?P<unresolved>\d+) unresolved\); \
TIMINGCHECK (?P<checks>\d+) \((?P<checks_applied>\d+) applied\);.*?parse errors (?P<errors>\d+)
SCAN_TIMING_VIOLATIONS := \[tchk\] timing checks .*?: (?P<count>\d+) violation
SCAN_TIMING_COLUMNS := time=t instance=instance cell=cell check=check reference=t_ref event=t_event limit=limit
SCAN_TIMING_OPTIONS := --sdf-option '$(SCAN_TIMING_SDF_OPTION)' --annotation-pattern '$(SCAN_TIMING_ANNOTATION)' \
	--violation-pattern '$(SCAN_TIMING_VIOLATIONS)' --report-columns '$(SCAN_TIMING_COLUMNS)' \
	--simulator '$(SCAN_TIMING_SIMULATOR)'
