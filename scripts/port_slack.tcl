# Worst path at every port

# Each line of ports.tsv holds the level, the pin, its direction, the side
# and the worst path as JSON on one line. A pin without a path keeps its
# line with an empty path list, so that the reader can tell it from a
# missing pin.
set port_file [open ports.tsv w]
set top [current_design]

# write one pin's worst setup and hold path
proc write_port_paths {file level name direction selector} {
  foreach side {max min} {
    with_output_to_variable report {report_checks -path_delay $side {*}$selector -format json}
    puts $file [join [list $level $name $direction $side [string map {\n { } \t { }} $report]] \t]
  }
}

# top-level ports
set count 0
foreach port [get_ports *] {
  set direction [get_property $port direction]
  if {$direction eq "input"} {
    set selector [list -from $port]
  } else {
    set selector [list -to $port]
  }
  write_port_paths $port_file $top [get_full_name $port] $direction $selector
  incr count
}

# pins of the hardened instances
foreach instance $port_levels {
  foreach pin [get_pins -of_objects [get_cells $instance]] {
    write_port_paths $port_file $instance [get_property $pin lib_pin_name] [get_property $pin direction] \
      [list -through $pin]
    incr count
  }
}
close $port_file
puts "reported the worst paths of $count ports and pins"
