# Worst setup path of each endpoint at a layout stage

set folder $::env(STAGE_GROUPS_FOLDER)
set count $::env(STAGE_GROUPS_PATHS)
report_checks -path_delay max -group_path_count $count -endpoint_path_count 1 -format json \
  > [file join $folder setup_endpoints.json]
puts "wrote the worst setup path of up to $count endpoints a group"
