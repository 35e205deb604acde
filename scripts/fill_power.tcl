# Workload power of a level from its extraction

set work $env(POWER_WORK)

# read one corner's libraries and the level's netlist
foreach library $env(POWER_LIBERTY) {
  read_liberty $library
}
read_verilog $env(POWER_NETLIST)
link_design $env(POWER_TOP)
puts "linked $env(POWER_TOP) with [llength [get_cells *]] instances"

# The groups come from a session with the mode's clocks, and the power from
# one without them. With clocks the timer would give every pin of a clock
# network the clock's own rate in place of the workload's.
if {$env(POWER_STEP) eq "groups"} {

  # apply the mode's constraints
  set clock_tree_built 1
  cd $env(POWER_ROOT)
  source $env(POWER_SDC)
  cd $work

  # mark clock network drivers and registers
  set groups [open groups.tsv w]
  foreach pin [get_pins -hierarchical * -filter {direction == output}] {
    if {[llength [get_property $pin clocks]]} {
      puts $groups "clock\t[get_full_name [$pin instance]]"
    }
  }
  foreach instance [all_registers -cells] {
    puts $groups "register\t[get_full_name $instance]"
  }
  close $groups

  # keep the port loads
  write_sdc -digits 9 mode.sdc
  set mode [open mode.sdc]
  set ports [open ports.sdc w]
  foreach line [split [read $mode] \n] {
    if {[regexp {^set_load } $line]} {
      puts $ports $line
    }
  }
  close $mode
  close $ports
  puts "power groups finished"
  exit
}

# read parasitics and the workload's activity
set_cmd_units -capacitance pF
source ports.sdc
read_spef $env(POWER_SPEF)
report_parasitic_annotation -report_unannotated > parasitics.rpt

# count the unannotated drivers that have a load
# Spare cells leave their outputs open, and such a net has no parasitics.
set listed [open parasitics.rpt]
set loaded 0
foreach line [split [read $listed] \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    incr loaded
    continue
  }
  set net [$pin net]
  if {$net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter {direction == input}]]} {
    incr loaded
  }
}
close $listed
puts "LOADED UNANNOTATED $loaded"

# The activity file keeps its figures in a namespace of its writer's.
namespace eval ::so {}
source $env(POWER_ACTIVITY)

# write each instance's power and count pins without the workload's activity
set table [open instances.tsv w]
set missing [open unannotated.txt w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set pins 0
set unannotated 0
foreach instance [sta::network_leaf_instances] {
  set name [get_full_name $instance]
  set cell [get_property $instance ref_name]
  if {[$instance liberty_cell] eq "NULL"} {
    puts "NO LIBERTY $name $cell"
    continue
  }
  puts $table [join [list $name $cell {*}[sta::instance_power $instance [sta::cmd_scene]]] \t]
  foreach pin [get_pins -quiet -of_objects $instance] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
      continue
    }
    incr pins
    if {[lindex [get_property $pin activity] 2] ne "user"} {
      incr unannotated
      puts $missing [get_full_name $pin]
    }
  }
}
close $table
close $missing
puts "PINS $pins UNANNOTATED $unannotated"

# Net groups
# Each group starts from its ports and instance pins and takes in every net
# behind a buffer, an inverter or a delay cell on either side, so that a
# long route counts whole however often it was buffered.
set through_cells {^sg13g2_(buf|inv|dlygate)}
set rows [open nets.tsv w]
puts $rows "group\tnet\twire_pf\tdensity\tdriver"
foreach {group ports pins} $env(POWER_NET_GROUPS) {
  set queue {}
  foreach port [get_ports -quiet $ports] {
    lappend queue [get_nets -quiet [get_full_name $port]]
  }
  foreach pin [get_pins -quiet $pins] {
    lappend queue [get_nets -quiet -of_objects $pin]
  }
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "" || [dict exists $seen [get_full_name $net]]} {
      continue
    }
    dict set seen [get_full_name $net] $net
    foreach pin [get_pins -quiet -of_objects $net] {
      set instance [$pin instance]
      if {[regexp $through_cells [get_property $instance ref_name]]} {
        foreach other [get_pins -quiet -of_objects $instance] {
          if {![$other is_pwr_gnd] && $other ne $pin} {
            lappend queue [get_nets -quiet -of_objects $other]
          }
        }
      }
    }
  }
  if {![dict size $seen]} {
    puts "Error: the net group $group holds no net"
    exit 1
  }

  # report each net's wire capacitance and its driver's activity
  dict for {name net} $seen {
    with_output_to_variable report [list report_net -digits 6 $name]
    if {![regexp {Wire capacitance: ([0-9.]+)(?:-([0-9.]+))?} $report -> wire upper]} {
      puts "Error: no wire capacitance for $name"
      exit 1
    }
    if {$upper ne ""} {
      set wire [expr {max($wire, $upper)}]
    }
    set driver ""
    set density 0
    foreach pin [get_pins -quiet -of_objects $net -filter {direction == output}] {
      set driver [get_full_name $pin]
      set density [lindex [get_property $pin activity] 0]
    }
    set port [get_ports -quiet $name -filter {direction == input}]
    if {$port ne ""} {
      set driver [get_full_name $port]
      set density [lindex [get_property $port activity] 0]
    }
    puts $rows [join [list $group $name $wire $density $driver] \t]
  }
  puts "net group $group: [dict size $seen] nets"
}
close $rows
puts "power finished"
