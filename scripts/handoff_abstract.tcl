# Hand-off abstracts and timing views in a small top

# read the kit's and the hand-off's abstracts
foreach lef $env(HANDOFF_LEFS) {
  read_lef $lef
}

# report each macro as the database holds it
foreach name $env(HANDOFF_MACROS) {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    puts "macro $name: missing"
    continue
  }
  set units [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set signals 0
  foreach term [$master getMTerms] {
    if {[$term getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  puts "macro $name: [expr {[$master getWidth] / double($units)}] x [expr {[$master getHeight] / double($units)}] um,\
    $signals signal pins"
}

# read the timing views of one corner
foreach library $env(HANDOFF_LIBERTY) {
  read_liberty $library
}
foreach name $env(HANDOFF_MACROS) {
  puts "liberty $name: [llength [get_lib_pins -quiet */$name/*]] pins"
}

# link the small top
read_verilog $env(HANDOFF_TOP_NETLIST)
link_design handoff_top
puts "linked handoff_top with [llength [get_cells *]] instances"

# time it
create_clock -name clk -period $env(HANDOFF_PERIOD) [get_ports clk]
create_clock -name rx_clk -period 16.0 [get_pins u_receiver/rx_clk]
set_clock_groups -asynchronous -group clk -group rx_clk
set_input_delay 0 -clock clk [get_ports {d rst_n}]
set_output_delay 0 -clock clk [get_ports q*]
foreach pin $env(HANDOFF_PINS) {
  foreach side {max min} {
    set path [lindex [find_timing_paths -path_delay $side -through [get_pins $pin]] 0]
    if {$path eq ""} {
      puts "path $side $pin: none"
    } else {
      puts "path $side $pin: slack [format %.3f [get_property $path slack]] ns"
    }
  }
}
puts "abstract session finished"
