# Delays of a routed level for timing-annotated simulation

# read one corner's libraries
foreach library $env(SDF_LIBERTY) {
  read_liberty $library
}

# link the level over its blocks
foreach netlist $env(SDF_NETLISTS) {
  read_verilog $netlist
}
link_design $env(SDF_TOP)
puts "linked $env(SDF_TOP) with [llength [get_cells -hierarchical *]] instances"

# Each block instance takes the block's own parasitics under its name.
proc read_parasitics {} {
  read_spef $::env(SDF_SPEF)
  foreach instance $::env(SDF_BLOCK_INSTANCES) {
    read_spef -path $instance $::env(SDF_BLOCK_SPEF)
  }
}

# apply the functional constraints as the flat timing check does
# The port loads and driving cells set the slews at the ports, and the
# parasitics are read again after them.
read_parasitics
set clock_tree_built 1
set sta_recovery_removal_checks_enabled 1
if {$env(SDF_PERIOD) ne ""} {
  set core_period $env(SDF_PERIOD)
}
cd $env(SDF_ROOT)
source $env(SDF_SDC)
set_propagated_clock [all_clocks]
cd $env(SDF_WORK)
read_parasitics

# count unannotated drivers
report_parasitic_annotation -report_unannotated > annotation.rpt

# write the delays
# Arcs that the case analysis or a reset leaves out of timing still get
# their delays, since the simulation drives test mode and every reset.
# Arcs that start at an output pin are written into a second file, so that
# the caller can see that only the receiver has them.
write_sdf -digits 4 -include_typ -compute_unused_arcs $env(SDF_FILE)
write_sdf -digits 4 -include_typ -compute_unused_arcs -include_arcs_from_outputs $env(SDF_FILE).outputs
puts "delays written to $env(SDF_FILE)"
