# Slice timing reports

# worst ends and paths
report_checks -path_delay max -path_group clk_core -format end -group_path_count 30 -endpoint_path_count 1 -digits 3
report_checks -path_delay max -path_group clk_core -group_path_count 3 -fields {fanout cap slew} -digits 3
report_checks -path_delay min -format end -group_path_count 30 -endpoint_path_count 1 -digits 3
report_checks -path_delay min -group_path_count 3 -digits 3
