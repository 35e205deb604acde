# Hand-off netlists with their parasitics and constraints

# read one corner's libraries
foreach library $env(HANDOFF_LIBERTY) {
  read_liberty $library
}

# link the top over the block netlist
foreach netlist $env(HANDOFF_NETLISTS) {
  read_verilog $netlist
}
link_design $env(HANDOFF_TOP)
puts "linked $env(HANDOFF_TOP) with [llength [get_cells -hierarchical *]] instances"

# read the parasitics, each block's under its instances
read_spef $env(HANDOFF_SPEF)
foreach instance $env(HANDOFF_BLOCK_INSTANCES) {
  read_spef -path $instance $env(HANDOFF_BLOCK_SPEF)
}

# read the resolved constraints
read_sdc $env(HANDOFF_SDC)

# count drivers without parasitics on timed paths
# Tie cells, unloaded outputs and the analog lanes carry no timing path.
set unannotated 0
with_output_to_variable listed {report_parasitic_annotation -report_unannotated}
foreach line [split $listed \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin ne "" && ([get_property $pin slack_max] ne "INF" || [get_property $pin slack_min] ne "INF")} {
    incr unannotated
  }
}
puts "unannotated drivers on timed paths: $unannotated"

# report the worst paths
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay min_max -group_path_count 1 -digits 3 > $env(HANDOFF_REPORT)
puts "netlist session finished"
