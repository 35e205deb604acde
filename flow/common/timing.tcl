# Timing at one corner

foreach lib $::env(TIMING_LIBS) {
  read_liberty $lib
}
read_db $::env(TIMING_DB)
if {$::env(TIMING_TREE)} {
  set ::clock_tree_built 1
}
foreach constraints $::env(TIMING_SDC) {
  read_sdc $constraints
}
if {$::env(TIMING_TREE)} {
  set_propagated_clock [all_clocks]
}

# parasitics of the stage: placement, global routes or extraction
source $::env(PLATFORM_DIR)/setRC.tcl
set parasitics [expr {[info exists ::env(TIMING_PARASITICS)] ? $::env(TIMING_PARASITICS) : "placement"}]
if {$parasitics eq "extracted"} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(TIMING_SPEF)
  read_spef $::env(TIMING_SPEF)
} else {
  estimate_parasitics -$parasitics
}

# summary
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

# the level's own reports
source $::env(TIMING_REPORTS)
