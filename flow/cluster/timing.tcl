# Cluster timing at the slow corner

foreach lib $::env(TIMING_LIBS) {
  read_liberty $lib
}
read_db $::env(TIMING_DB)
read_sdc $::env(TIMING_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# summary
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3

# worst ends, by group
report_checks -path_delay max -format end -group_path_count 40 -endpoint_path_count 1 -digits 3

# worst paths of each clock and of the ports
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 3
report_checks -path_delay max -from [all_inputs] -group_path_count 2 -fields {fanout cap slew} -digits 3
report_checks -path_delay max -to [all_outputs] -group_path_count 2 -fields {fanout cap slew} -digits 3
report_checks -path_delay min -group_path_count 3 -digits 3
