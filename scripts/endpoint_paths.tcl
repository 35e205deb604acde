# Worst path of each endpoint

# write the worst setup and hold path of the worst endpoints of every group
set endpoint_count $::env(ENDPOINT_PATHS)
report_checks -path_delay max -group_path_count $endpoint_count -endpoint_path_count 1 -format json \
  > setup_endpoints.json
report_checks -path_delay min -group_path_count $endpoint_count -endpoint_path_count 1 -format json \
  > hold_endpoints.json
puts "wrote the worst setup and hold path of up to $endpoint_count endpoints a group"
