# Cluster timing reports

# standard cells, fill aside, and the use of the core with the macros
set block [ord::get_db_block]
set cell_area 0
set cells 0
set macro_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![string match sg13g2_fill_* [$master getName]] && ![string match sg13g2_decap_* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
puts [format "cell area %.0f um2 in %d cells, utilization %.1f%% with the macros" \
  [expr {$cell_area / $dbu / $dbu}] $cells [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# receiver capture flops
# Their rx_clk latency must stay below the receiver's earliest launch. Before
# the tree the clock nets are unbuffered, and in shift mode the flops run on
# clk_core, so only a built tree in the functional mode is judged.
set capture_ends [get_fanout -from [get_pins {u_rx_phy/rx_data* u_rx_phy/rx_valid u_rx_phy/rx_frame}] -endpoints_only -flat]
set latest 0.0
foreach cell [get_cells -of_objects $capture_ends] {
  set arrival [get_property [get_pins -of_objects $cell -filter "is_clock"] arrival_max_rise]
  set latest [expr {max($latest, $arrival)}]
}
if {$::env(TIMING_TREE) && $::env(TIMING_MODE) eq "func"} {
  puts [format "rx capture latency %.3f ns at the latest of %d flops" $latest [llength $capture_ends]]
}

# clock arrival at the slices and at the cluster's registers
report_clock_skew -setup -digits 3
report_clock_latency -digits 3 -include_internal_latency

# worst ends and paths
report_checks -path_delay max -format end -group_path_count 30 -endpoint_path_count 1 -digits 3
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 3
report_checks -path_delay max -from [all_inputs] -group_path_count 2 -fields {fanout cap slew} -digits 3
report_checks -path_delay max -to [all_outputs] -group_path_count 2 -fields {fanout cap slew} -digits 3
report_checks -path_delay min -format end -group_path_count 30 -endpoint_path_count 1 -digits 3
report_checks -path_delay min -group_path_count 3 -digits 3

# receive side and read data
# The receive side's worst setup and hold slack, on rx_clk in the functional
# mode, and the worst setup slack of the receive SRAMs' read data.
set receive_pins [get_pins -hierarchical -filter "direction == input" {u_rx_parser*/D u_rx_frontend*/D}]
foreach {side label} {max setup min hold} {
  set path [lindex [find_timing_paths -path_delay $side -to $receive_pins -sort_by_slack] 0]
  if {[llength $path]} {
    puts [format "receive side worst %s slack %.3f ns at %s" $label [get_property $path slack] \
      [get_full_name [get_property $path endpoint]]]
  }
}
set read_path [lindex [find_timing_paths -path_delay max -from [get_pins -hierarchical */B_DOUT*] -sort_by_slack] 0]
if {[llength $read_path]} {
  puts [format "read data worst setup slack %.3f ns at %s" [get_property $read_path slack] \
    [get_full_name [get_property $read_path endpoint]]]
}
