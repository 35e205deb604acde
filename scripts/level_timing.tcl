# Port timing of one hardened level

set reports $env(LEVEL_REPORTS)
file mkdir $reports

# read one corner's libraries and the routed netlist
foreach library $env(LEVEL_LIBERTY) {
  read_liberty $library
}
read_verilog $env(LEVEL_NETLIST)
link_design $env(LEVEL_TOP)

# read parasitics before the constraints
# The port budgets count from the mean clock arrival, which needs the wires
# of the built tree.
read_spef $env(LEVEL_SPEF)

# apply the mode's constraints
set clock_tree_built 1
cd $env(LEVEL_ROOT)
source $env(LEVEL_SDC)
set_propagated_clock [all_clocks]
cd $reports

# read parasitics again
# Nets reduced for the arrival queries in the constraints would keep the
# loads of that moment.
read_spef $env(LEVEL_SPEF)

# report the worst path at every port
set port_levels {}
source [file join $env(LEVEL_ROOT) scripts port_slack.tcl]

# report the worst path of each endpoint, where asked
if {[info exists env(ENDPOINT_PATHS)]} {
  source [file join $env(LEVEL_ROOT) scripts endpoint_paths.tcl]
}

puts "level timing finished"
