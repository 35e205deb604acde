# Power of a level from its parasitics and an activity

set work $env(POWER_WORK)

# read one corner's libraries
foreach library $env(POWER_LIBERTY) {
  read_liberty $library
}

# link the level over its blocks
foreach netlist $env(POWER_NETLISTS) {
  read_verilog $netlist
}
link_design $env(POWER_TOP)
puts "linked $env(POWER_TOP) with [llength [get_cells -hierarchical *]] instances"

# The groups come from a session with the mode's clocks, and the power from
# one without them. With real clocks the timer gives every pin of a clock
# network the clock's own rate in place of the annotated one, which would
# hide a gated clock, and delete_clock leaves it unable to run.
if {$env(POWER_STEP) eq "groups"} {

  # apply the mode's constraints
  set clock_tree_built 1
  if {$env(POWER_PERIOD) ne ""} {
    set core_period $env(POWER_PERIOD)
  }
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

  # take a leaf load of each clock source
  set watched [open clocks.tsv w]
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set pin $source
      if {[get_ports -quiet [get_full_name $source]] ne ""} {
        set pin [lindex [get_pins -of_objects [get_nets [get_full_name $source]] -filter {direction == input}] 0]
      }
      puts $watched "[get_full_name $clock]\t[get_property $clock period]\t[get_full_name $pin]"
    }
  }
  close $watched

  # keep the port commands asked for, such as the loads
  write_sdc -digits 9 mode.sdc
  set mode [open mode.sdc]
  set ports [open ports.sdc w]
  set kept "^([join $env(POWER_PORT_COMMANDS) |]) "
  foreach line [split [read $mode] \n] {
    if {[regexp $kept $line]} {
      puts $ports $line
    }
  }
  close $mode
  close $ports
  puts "power groups finished"
  exit
}

# read parasitics
# Each block instance takes the block's own parasitics under its name.
set_cmd_units -capacitance pF
source ports.sdc
read_spef $env(POWER_SPEF)
foreach instance $env(POWER_BLOCK_INSTANCES) {
  read_spef -path $instance $env(POWER_BLOCK_SPEF)
}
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

# annotate the activity
# A simulated window is read against a virtual clock of the shortest
# period. The workload's activity file keeps its figures in a namespace of
# its writer's.
set watched [open clocks.tsv]
set shortest 1e9
set clock_pins {}
foreach line [split [string trim [read $watched]] \n] {
  lassign [split $line \t] clock period pin
  set shortest [expr {min($shortest, $period)}]
  lappend clock_pins $clock $period $pin
}
close $watched
if {[string match *.vcd $env(POWER_ACTIVITY)]} {
  set origin vcd
  create_clock -name activity -period $shortest
  read_vcd -scope $env(POWER_SCOPE) $env(POWER_ACTIVITY)
} else {
  set origin user
  namespace eval ::so {}
  source $env(POWER_ACTIVITY)
}
foreach {clock period pin} $clock_pins {
  puts "CLOCK $clock $period $pin [lindex [get_property [get_pins $pin] activity] 0]"
}

# write each leaf instance's power and count pins without activity
set table [open instances.tsv w]
set missing [open unannotated.txt w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set pins 0
set unannotated 0
set drivers 0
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
    if {[get_property $pin direction] eq "output"} {
      incr drivers
    }
    if {[lindex [get_property $pin activity] 2] ne $origin} {
      incr unannotated
      puts $missing [get_full_name $pin]
    }
  }
}
close $table
close $missing
incr drivers [llength [all_inputs]]
puts "PINS $pins UNANNOTATED $unannotated DRIVERS $drivers"

# Net groups
# Each group starts from its ports and instance pins and takes in every net
# behind a buffer, an inverter or a delay cell on either side, so that a
# long route counts whole however often it was buffered.
if {$env(POWER_NET_GROUPS) ne ""} {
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
}
puts "power finished"
