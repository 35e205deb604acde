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

# read the corner's sign-off extraction
# Sign-off scales the kit's nominal capacitance in the file's header
# (*C_UNIT 1.12 PF at slow, 0.88 PF at fast). The router's own extraction
# reads 2 to 4% more from the same rules, so the views take sign-off's.
file copy -force $::env(VIEW_SPEF) $out/$name.spef
read_spef $out/$name.spef
report_parasitic_annotation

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
