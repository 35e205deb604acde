# Idle power from a simulated window

set work $env(IDLE_WORK)

# read one corner's libraries
foreach library $env(IDLE_LIBERTY) {
  read_liberty $library
}

# link the level over its blocks
foreach netlist $env(IDLE_NETLISTS) {
  read_verilog $netlist
}
link_design $env(IDLE_TOP)
puts "linked $env(IDLE_TOP) with [llength [get_cells -hierarchical *]] instances"

# The groups come from a session with the mode's clocks, and the power from
# one with a virtual clock alone. With real clocks the timer gives every pin
# of a clock network the clock's own rate in place of the simulated one,
# which would hide a gated clock, and delete_clock leaves it unable to run.
if {$env(IDLE_STEP) eq "groups"} {

  # apply the mode's constraints
  set clock_tree_built 1
  cd $env(IDLE_ROOT)
  source $env(IDLE_SDC)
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

  # keep the port loads and drivers
  write_sdc -digits 9 mode.sdc
  set mode [open mode.sdc]
  set ports [open ports.sdc w]
  foreach line [split [read $mode] \n] {
    if {[regexp {^(set_load|set_driving_cell) } $line]} {
      puts $ports $line
    }
  }
  close $mode
  close $ports
  puts "idle power groups finished"
  exit
}

# read parasitics
# Each block instance takes the block's own parasitics under its name.
source ports.sdc
read_spef $env(IDLE_SPEF)
foreach instance $env(IDLE_BLOCK_INSTANCES) {
  read_spef -path $instance $env(IDLE_BLOCK_SPEF)
}
report_parasitic_annotation -report_unannotated > parasitics.rpt

# annotate the window's activity
set watched [open clocks.tsv]
set shortest 1e9
foreach line [split [string trim [read $watched]] \n] {
  lassign [split $line \t] clock period pin
  set shortest [expr {min($shortest, $period)}]
  lappend clock_pins $clock $period $pin
}
close $watched
create_clock -name activity -period $shortest
read_vcd -scope $env(IDLE_SCOPE) $env(IDLE_VCD)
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
    if {[lindex [get_property $pin activity] 2] ne "vcd"} {
      incr unannotated
      puts $missing [get_full_name $pin]
    }
  }
}
close $table
close $missing
incr drivers [llength [all_inputs]]
puts "PINS $pins UNANNOTATED $unannotated DRIVERS $drivers"
puts "idle power finished"
