# Simulator command lines of the glitch power runs

# The script fills in the file list, the activity and violation files, the
# threads and the seed, and adds the bench's plusargs last. Notifiers rest
# in the timed run, so violations go to the report and never to X.
GLITCH_SIMULATOR_TIMED = poppy sim -f {files} --top lid_cluster_tb --seed {seed} -neg_tchk +no_notifier \
	-sdf typ:lid_cluster_tb.dut=$(GLITCH_CLUSTER_SDF) -sdf typ:lid_cluster_tb.u_single_slice=$(GLITCH_SLICE_SDF) \
	-tchk_report {violations} --activity {activity} --activity-scope lid_cluster_tb.dut --threads {threads}
GLITCH_SIMULATOR_ZERO = poppy sim -nospecify -f {files} --top lid_cluster_tb --seed {seed} \
	--activity {activity} --activity-scope lid_cluster_tb.dut --threads {threads}

# activity of one level as the power session reads it
GLITCH_CONVERTER = python3 tools/activity.py --activity {activity} --scope {scope} --netlist {netlist} \
	--module {module} --liberty {liberty} --out {out}
