# Constraints, timing view and abstract of one corner

# Each corner's view is written in a session of its own: with several
# corners loaded, every view would get the slow clock-to-output.
set name $::env(VIEW_NAME)
set out $::env(VIEW_OUT)
set written $::env(VIEW_WRITE)
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_DB)

# read the constraints of the built tree
# The constraints of a timing view leave the input drivers out, because a
# driver in the constraints is counted into every arc of the model.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# write them with every budget resolved
if {"sdc" in $written} {
  write_sdc $out/$name.sdc
  puts "wrote the constraints of $name"
}
if {"lib" ni $written} {
  exit
}

# extract the routed layout
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/$name.spef
read_spef $out/$name.spef

# The model takes the clock's source latency in, and the level above adds
# its own.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $name $out/$name.lib
puts "wrote the timing view $name"

# write the abstract once
if {"lef" in $written} {
  write_abstract_lef -bloat_occupied_layers $out/[[ord::get_db_block] getName].lef
  puts "wrote the abstract"
}
