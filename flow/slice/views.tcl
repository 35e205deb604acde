# Slice abstract and timing view of one corner

# Each corner's view is written in a session of its own: with several
# corners loaded, every view would get the slow clock-to-output.
set corner $::env(VIEW_CORNER)
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_DB)

# The view's constraints leave the input drivers out, because a driver in
# the constraints is counted into every arc of the model.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# parasitics of the routed slice
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(VIEW_OUT)/lid_slice_$corner.spef
read_spef $::env(VIEW_OUT)/lid_slice_$corner.spef

# The model takes the clock's source latency in, and the slice has none.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name lid_slice_$corner $::env(VIEW_OUT)/lid_slice_$corner.lib
puts "wrote the $corner timing view"

# abstract, once
if {$::env(VIEW_LEF)} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_OUT)/lid_slice.lef
  puts "wrote the abstract"
}
