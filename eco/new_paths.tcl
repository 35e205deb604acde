# Timing of the ECO's new paths

foreach lib $::env(TIMING_LIBS) {
  read_liberty $lib
}
read_db $::env(TIMING_DB)
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(TIMING_SPEF)

# paths into, out of and through the new cells
set flop $::env(ECO_FLOP)
set groups [list \
  "into $flop" [list -to [get_pins $flop/D]] \
  "scan data into $flop" [list -to [get_pins $flop/SCD]] \
  "reset of $flop" [list -to [get_pins $flop/RESET_B]] \
  "out of $flop" [list -from [get_pins $flop/CLK]] \
  "through $::env(ECO_GATE)" [list -through [get_pins $::env(ECO_GATE)/Y]]]
foreach {name arguments} $groups {
  foreach {check delay} {setup max hold min} {
    set paths [find_timing_paths {*}$arguments -path_delay $delay -group_path_count 1]
    if {[llength $paths] == 0} {
      puts "new path $::env(TIMING_MODE) $::env(TIMING_CORNER), $name, $check: none in this mode"
      continue
    }
    set path [lindex $paths 0]
    puts [format "new path %s %s, %s, %s: slack %.3f ns, %s to %s" $::env(TIMING_MODE) $::env(TIMING_CORNER) $name $check [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
report_checks -to [get_pins $flop/D] -path_delay min_max -format full_clock_expanded -digits 3
report_checks -through [get_pins $::env(ECO_GATE)/Y] -path_delay min_max -digits 3
