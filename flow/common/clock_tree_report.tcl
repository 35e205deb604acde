# Clock tree report

# read the design, unless a trial has it loaded
if {[info exists ::env(TREE_DB)]} {
  foreach lib $::env(TREE_LIBS) {
    read_liberty $lib
  }
  read_db $::env(TREE_DB)
  set ::clock_tree_built 1
  read_sdc $::env(TREE_SDC)
  set_propagated_clock [all_clocks]
  if {[info exists ::env(TREE_SPEF)] && $::env(TREE_SPEF) ne ""} {
    read_spef $::env(TREE_SPEF)
  } else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
  }
}

set block [ord::get_db_block]
set root_name $::env(TREE_ROOT)

# output pin of a tree stage
proc stage_output {inst} {
  foreach name {GCLK X Y} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

proc list_sum {values} {
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  return $total
}

proc list_max {values} {
  return [lindex [lsort -real $values] end]
}

proc list_min {values} {
  return [lindex [lsort -real $values] 0]
}

# arrival of the root's rising edge at a pin, which is a falling edge
# behind an odd number of inverters
proc pin_arrival {inst pin inverted} {
  set sta_pin [get_pins -quiet "[$inst getName]/$pin"]
  if {$sta_pin eq ""} {
    error "no timing pin [$inst getName]/$pin"
  }
  return [get_property $sta_pin [expr {$inverted ? "arrival_max_fall" : "arrival_max_rise"}]]
}

# walk the tree from the root net
# Each entry is a net, its level (stages passed), whether a gate lies above,
# the nearest gate above and whether the net carries the inverted clock.
set root [$block findNet $root_name]
if {$root eq "NULL"} {
  error "no clock net $root_name"
}
set queue [list [list $root 0 0 "-" 0]]
set stages {}
set sinks {}
set seen [dict create]
while {[llength $queue] > 0} {
  lassign [lindex $queue 0] net level gated gate inverted
  set queue [lrange $queue 1 end]
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[regexp {^sg13g2_(buf|inv)_} $master] || ($master eq "sg13g2_slgcp_1" && $pin eq "CLK")
        || ([regexp {^sg13g2_mux2} $master] && $pin ne "S")} {
      set out [stage_output $inst]
      if {$out eq "NULL"} {
        continue
      }
      set is_gate [expr {$master eq "sg13g2_slgcp_1"}]
      set below_gated [expr {$gated || $is_gate}]
      set below_gate [expr {$is_gate ? [$inst getName] : $gate}]
      set out_inverted [expr {[string match sg13g2_inv_* $master] ? !$inverted : $inverted}]
      set delay [expr {[pin_arrival $inst [[$out getMTerm] getName] $out_inverted] - [pin_arrival $inst $pin $inverted]}]
      lappend stages [list [$inst getName] $master [expr {$level + 1}] $gated $is_gate $delay \
        [llength [[$out getNet] getITerms]]]
      lappend queue [list [$out getNet] [expr {$level + 1}] $below_gated $below_gate $out_inverted]
    } elseif {[[$inst getMaster] isBlock] || [regexp {^sg13g2_(s?dfr|sdf|dll|dlh)} $master]} {
      if {$inverted} {
        error "sink [$inst getName]/$pin takes the inverted clock"
      }
      lappend sinks [list [string map {\\ {}} [$inst getName]] $master $pin $level $gated $gate [pin_arrival $inst $pin 0]]
    }
  }
}

# stages by level and kind of branch
puts "clock tree from $root_name: [llength $stages] stages, [llength $sinks] sinks"
puts [format "%-6s %-6s %-22s %6s %10s %8s" level branch cell count "delay ns" fanout]
set rows [dict create]
foreach stage $stages {
  lassign $stage name master level gated is_gate delay fanout
  set branch [expr {$gated ? "gated" : "free"}]
  set key [list $level $branch $master]
  dict lappend rows $key [list $delay $fanout]
}
foreach key [lsort -command {apply {{a b} {
    set order [expr {[lindex $a 0] - [lindex $b 0]}]
    if {$order != 0} { return $order }
    return [string compare [lrange $a 1 end] [lrange $b 1 end]]
  }}} [dict keys $rows]] {
  set values [dict get $rows $key]
  set total 0.0
  set loads 0
  foreach value $values {
    set total [expr {$total + [lindex $value 0]}]
    incr loads [expr {[lindex $value 1] - 1}]
  }
  set count [llength $values]
  puts [format "%-6d %-6s %-22s %6d %10.3f %8.1f" {*}$key $count [expr {$total / $count}] \
    [expr {double($loads) / $count}]]
}

# sinks by depth, with their mean arrival
puts ""
puts [format "%-6s %-6s %8s %12s %12s" depth branch sinks "mean ns" "latest ns"]
set depth_rows [dict create]
foreach sink $sinks {
  lassign $sink name master pin level gated gate arrival
  dict lappend depth_rows [list $level [expr {$gated ? "gated" : "free"}]] $arrival
}
foreach key [lsort [dict keys $depth_rows]] {
  set arrivals [dict get $depth_rows $key]
  puts [format "%-6d %-6s %8d %12.3f %12.3f" {*}$key [llength $arrivals] \
    [expr {[list_sum $arrivals] / [llength $arrivals]}] [list_max $arrivals]]
}

# port registers: the first and last registers of every port path
set port_cells {}
set data_inputs {}
foreach port [all_inputs -no_clocks] {
  if {[lsearch -exact {rst_n rx_rst_n test_mode scan_en} [get_full_name $port]] < 0} {
    lappend data_inputs $port
  }
}
foreach end [get_fanout -from $data_inputs -endpoints_only -flat] {
  lappend port_cells [string map {\\ {}} [get_full_name [get_cells -of_objects $end]]]
}
foreach start [get_fanin -to [all_outputs] -startpoints_only -flat] {
  if {[get_property $start is_port]} {
    continue
  }
  lappend port_cells [string map {\\ {}} [get_full_name [get_cells -of_objects $start]]]
}
set port_cells [lsort -unique $port_cells]
set port_arrivals {}
foreach sink $sinks {
  if {[lsearch -exact $port_cells [lindex $sink 0]] >= 0} {
    lappend port_arrivals [lindex $sink end]
  }
}
if {[llength $port_arrivals] > 0} {
  set mean [expr {[list_sum $port_arrivals] / [llength $port_arrivals]}]
  puts ""
  puts [format "port registers %d of %d named, mean arrival %.3f ns, from %.3f to %.3f ns" \
    [llength $port_arrivals] [llength $port_cells] $mean [list_min $port_arrivals] \
    [list_max $port_arrivals]]
}

# each sink, for a closer look
set out [open $::env(TREE_SINKS) w]
puts $out "sink\tcell\tpin\tdepth\tgated\tgate\tarrival_ns"
foreach sink $sinks {
  puts $out [join $sink \t]
}
close $out
set out [open $::env(TREE_STAGES) w]
puts $out "stage\tcell\tlevel\tgated_above\tis_gate\tdelay_ns\tfanout"
foreach stage $stages {
  puts $out [join $stage \t]
}
close $out
puts "wrote $::env(TREE_SINKS) and $::env(TREE_STAGES)"

# clock network power, where the trial gives the workload's activity
if {[info exists ::env(TREE_ACTIVITY)] && $::env(TREE_ACTIVITY) ne ""} {
  namespace eval ::so {}
  source $::env(TREE_ACTIVITY)
  report_power -digits 5
}
