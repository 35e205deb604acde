# Flat timing of the cluster with its slices

set reports $env(FLAT_REPORTS)
file mkdir $reports

# read one corner's libraries
foreach library $env(FLAT_LIBERTY) {
  read_liberty $library
}

# link the cluster over the slice netlist
foreach netlist $env(FLAT_NETLISTS) {
  read_verilog $netlist
}
link_design $env(FLAT_TOP)
puts "linked $env(FLAT_TOP) with [llength [get_cells -hierarchical *]] instances"

# Each slice instance takes the slice's own parasitics under its name.
proc read_parasitics {} {
  foreach spef $::env(FLAT_TOP_SPEF) {
    read_spef $spef
  }
  foreach instance $::env(FLAT_BLOCK_INSTANCES) {
    read_spef -path $instance $::env(FLAT_BLOCK_SPEF)
  }
}

# read parasitics before the constraints
# The port budgets in the constraints count from the mean clock arrival,
# which needs the wires of the built tree.
read_parasitics

# apply the mode's constraints
set clock_tree_built 1
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
cd $env(FLAT_ROOT)
source $env(FLAT_SDC)
set_propagated_clock [all_clocks]
cd $reports

# read parasitics again
# Nets reduced for the arrival queries in the constraints would keep the
# loads of that moment, so the parasitics are read again after the port loads.
read_parasitics

# count unannotated drivers
report_parasitic_annotation -report_unannotated > annotation.rpt

# keep those on timed paths
# Tie cells, unloaded outputs and the analog lanes carry no timing path, so
# only a driver with a finite slack counts against the parasitics.
set listed [open annotation.rpt]
set timed [open annotation_timed.rpt w]
set kind unannotated
foreach line [split [read $listed] \n] {
  set name [string trim $line]
  if {[regexp {^Found \d+ (\w+)} $name -> kind] || $name eq ""} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq ""} {
    puts $timed "$kind $name not_found"
  } elseif {[get_property $pin slack_max] ne "INF" || [get_property $pin slack_min] ne "INF"} {
    puts $timed "$kind $name [get_property $pin slack_max] [get_property $pin slack_min]"
  }
}
close $listed
close $timed

# report the worst path of every group
report_checks -path_delay max -group_path_count 1 -format json > setup.json
report_checks -path_delay min -group_path_count 1 -format json > hold.json
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 3 > setup.rpt
report_checks -path_delay min -group_path_count 1 -fields {slew cap fanout} -digits 3 > hold.rpt

# report paths across the slice boundary
set boundary [get_pins -of_objects [get_cells $env(FLAT_BLOCK_INSTANCES)]]
report_checks -path_delay max -through $boundary -group_path_count 20 -endpoint_path_count 1 \
  -format json > boundary_setup.json
report_checks -path_delay min -through $boundary -group_path_count 20 -endpoint_path_count 1 \
  -format json > boundary_hold.json

# report the receiver interface
set receiver_outputs [get_pins $env(FLAT_RECEIVER_OUTPUTS)]
set receiver_inputs [get_pins $env(FLAT_RECEIVER_INPUTS)]
report_checks -path_delay max -through $receiver_outputs -group_path_count 5 -format json > receiver_setup.json
report_checks -path_delay min -through $receiver_outputs -group_path_count 5 -format json > receiver_hold.json
report_checks -path_delay max -to $receiver_inputs -group_path_count 5 -format json > receiver_inputs_setup.json
report_checks -path_delay min -to $receiver_inputs -group_path_count 5 -format json > receiver_inputs_hold.json
report_checks -path_delay min -through $receiver_outputs -group_path_count 1 -fields {slew cap} -digits 3 \
  > receiver_hold.rpt

# report the worst path at every port and slice pin
set port_levels $env(FLAT_BLOCK_INSTANCES)
source [file join $env(FLAT_ROOT) scripts port_slack.tcl]

# report the worst path of each endpoint, where asked
if {[info exists env(ENDPOINT_PATHS)]} {
  source [file join $env(FLAT_ROOT) scripts endpoint_paths.tcl]
}

puts "flat timing finished"
