# Cluster pins

source $::env(CLUSTER_PLAN)/plan.tcl

lassign $die_box die_x1 die_y1 die_x2 die_y2

# spread each group evenly over its span of the edge
set placed {}
foreach group $pin_groups {
  lassign $group edge start end layer patterns
  set names {}
  foreach pattern $patterns {
    set found [lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]]
    if {![llength $found]} {
      error "no port matches $pattern"
    }
    lappend names {*}$found
  }
  set pitch [expr {($end - $start) / [llength $names]}]
  set y [expr {$edge eq "north" ? $die_y2 : $die_y1}]
  set x [expr {$start + $pitch / 2}]
  foreach name $names {
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
    lappend placed $name
    set x [expr {$x + $pitch}]
  }
  puts "placed [llength $names] pins on the $edge edge from x = $start to $end on $layer"
}

# every signal port but the lanes has its place now
set lanes [dict keys $west_pins]
foreach name [lmap port [get_ports *] {get_full_name $port}] {
  if {$name ni $placed && $name ni $lanes} {
    error "the plan has no place for pin $name"
  }
}
