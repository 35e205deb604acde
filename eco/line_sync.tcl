# Line sync ECO on spare cells

set threads $::env(ECO_THREADS)
set out $::env(ECO_OUT)
set record [open $out/eco_cells.txt w]

# base, fast corner and the functional constraints
foreach lib $::env(ECO_FAST_LIBS) {
  read_liberty $lib
}
read_db $::env(ECO_BASE_DB)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(ECO_SPEF)

# incremental routing from here on
# The global router follows every netlist change after this point. Signals
# stay on Metal2 to Metal5, so TopMetal1 and TopMetal2 never change.
source $::env(CLUSTER_FLOW)/fastroute.tcl
set_thread_count $threads
global_route -start_incremental

proc um {dbu} {
  format %.1f [ord::dbu_to_microns $dbu]
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  lassign [centre $a] ax ay
  lassign [centre $b] bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name in the base"
  }
  return $inst
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc loads {net} {
  lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}
}

proc is_buffer {inst} {
  regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc hold_slack {iterm} {
  set slack [get_property [get_pins [pin_name $iterm]] slack_min]
  if {$slack eq "" || $slack eq "INF"} {
    error "[pin_name $iterm] has no hold check"
  }
  return $slack
}

# line sync stages
set middle_flop [find_inst {u_line_sync_dist.middle$_DFF_PN0_}]
set middle [[$middle_flop findITerm Q] getNet]
set line_flops [lmap k {0 1 2 3} {find_inst "u_line_sync_dist.slice_line_sync\\\[$k\\\]\$_DFF_PN0_"}]

# Split middle's loads into those that reach the last stages' D pins,
# through buffers, and those that take it as scan data.
set line_loads {}
set scan_loads {}
foreach load [loads $middle] {
  set reached {}
  set front [list $load]
  while {[llength $front]} {
    set front [lassign $front iterm]
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      lappend front {*}[loads [[output_of $inst] getNet]]
    } else {
      lappend reached $iterm
    }
  }
  set line_pins [lmap iterm $reached {expr {[$iterm getInst] in $line_flops && [[$iterm getMTerm] getName] eq "D" ? $iterm : [continue]}}]
  if {[llength $line_pins] == [llength $reached]} {
    lappend line_loads $load
  } elseif {[llength $reached] == 1 && [[[lindex $reached 0] getMTerm] getName] eq "SCD"} {
    lappend scan_loads $load
  } else {
    error "middle reaches [join [lmap iterm $reached {pin_name $iterm}]], which the ECO does not expect"
  }
}
set line_d_pins [lmap flop $line_flops {$flop findITerm D}]
puts "middle drives the last stages through [join [lmap iterm $line_loads {pin_name $iterm}]]"
puts "middle is scan data of [join [lmap iterm $scan_loads {pin_name $iterm}]]"
if {[llength $line_loads] == 0 || [llength $scan_loads] != 1} {
  error "the base's line sync stages are not as the ECO expects"
}

# nearest spare group
set best ""
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_flop_1$} [$inst getName] -> group]} {
    set far [distance $inst $middle_flop]
    if {$best eq "" || $far < $best} {
      set best $far
      set spare_group $group
    }
  }
}
set previous_flop [find_inst spare_${spare_group}_flop_1]
set inverter [find_inst spare_${spare_group}_inv_1]
set nor [find_inst spare_${spare_group}_nor2_1]
set delay_buffers [list [find_inst spare_${spare_group}_buf_1] [find_inst spare_${spare_group}_buf_2]]
puts "spare group $spare_group, [um $best] um from the middle stage"

# free the used spare pins from their ties
# A used spare cell is ordinary logic from now on, so it loses the
# dont_touch that kept repair away, and so do the ties that it leaves. A
# tie net that is left with no load keeps its cell and loses its wire.
set touched [dict create]
proc untie {inst} {
  upvar 1 touched touched
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL" && [string match spare_* [$net getName]]} {
      $net setDoNotTouch 0
      dict set touched [$net getName] $net
      $iterm disconnect
    }
  }
}
foreach inst [list $previous_flop $inverter $nor] {
  untie $inst
}

# new nets of the patch
set previous [odb::dbNet_create $block u_line_sync_dist.previous]
set middle_low [odb::dbNet_create $block u_line_sync_dist.middle_low]
set line_start [odb::dbNet_create $block u_line_sync_dist.line_start]

# previous holds middle a cycle longer and takes middle's place in its chain
[$previous_flop findITerm D] connect $middle
[$previous_flop findITerm SCD] connect $middle
[$previous_flop findITerm Q] connect $previous
foreach load $scan_loads {
  $load disconnect
  $load connect $previous
}

# last stages load middle and not previous
[$inverter findITerm A] connect $middle
[$inverter findITerm Y] connect $middle_low
[$nor findITerm A] connect $middle_low
[$nor findITerm B] connect $previous
[$nor findITerm Y] connect $line_start
foreach load $line_loads {
  $load disconnect
  $load connect $line_start
}
dict set touched [$middle getName] $middle
foreach net [list $previous $middle_low $line_start] {
  dict set touched [$net getName] $net
}

# nets of a tree below one net, through buffers and inverters, each with
# its phase against that net
proc repeater_tree {net} {
  set nets [list [list $net 0]]
  set front $nets
  while {[llength $front]} {
    set front [lassign $front item]
    lassign $item net inverted
    foreach load [loads $net] {
      set inst [$load getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_(buf|dlygate|inv)} $master]} {
        set next [[output_of $inst] getNet]
        if {$next ne "NULL"} {
          set item [list $next [expr {$inverted ^ [string match sg13g2_inv* $master]}]]
          lappend nets $item
          lappend front $item
        }
      }
    }
  }
  return $nets
}

# root of the buffers and inverters above a net, with the net's phase
proc tree_root {net} {
  set inverted 0
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|dlygate|inv)} [[[$driver getInst] getMaster] getName]]} {
      return [list $net $inverted]
    }
    set inst [$driver getInst]
    set inverted [expr {$inverted ^ [string match sg13g2_inv* [[$inst getMaster] getName]]}]
    set net [[lindex [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0] getNet]
  }
}

# net of a tree in a given phase whose driver has fewer than 8 loads,
# nearest the spare flop
proc nearest_free_driver {tree phase flop} {
  set best ""
  foreach item $tree {
    lassign $item net inverted
    set driver [$net getFirstOutput]
    if {$inverted != $phase || $driver eq "NULL" || [llength [loads $net]] >= 8} {
      continue
    }
    set far [distance [$driver getInst] $flop]
    if {$best eq "" || $far < $best} {
      set best $far
      set chosen $net
    }
  }
  if {$best eq ""} {
    error "no driver with fewer than 8 loads"
  }
  return $chosen
}

# reset from the stages' synchronized reset
lassign [tree_root [[$middle_flop findITerm RESET_B] getNet]] reset_root reset_phase
set reset_net [nearest_free_driver [repeater_tree $reset_root] $reset_phase $previous_flop]
[$previous_flop findITerm RESET_B] connect $reset_net
dict set touched [$reset_net getName] $reset_net
puts "reset from [$reset_net getName], driven by [pin_name [$reset_net getFirstOutput]], tree root [$reset_root getName]"

# scan enable from the scan_en tree
set scan_net [nearest_free_driver [repeater_tree [[$block findBTerm scan_en] getNet]] 0 $previous_flop]
[$previous_flop findITerm SCE] connect $scan_net
dict set touched [$scan_net getName] $scan_net
puts "scan enable from [$scan_net getName], driven by [pin_name [$scan_net getFirstOutput]]"

# ungated clock leaves of clk_core, in phase with the port
# The walk passes buffers and inverters only, so a gate's output, a mux and
# every net below them are left out.
set leaves {}
set front [list [list [[$block findBTerm clk_core] getNet] 0]]
while {[llength $front]} {
  set front [lassign $front item]
  lassign $item net inverted
  set sinks 0
  foreach load [loads $net] {
    set inst [$load getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv)_} $master]} {
      set next [[output_of $inst] getNet]
      if {$next ne "NULL"} {
        lappend front [list $next [expr {$inverted ^ [string match sg13g2_inv_* $master]}]]
      }
    } elseif {[[$load getMTerm] getName] eq "CLK" && [string match sg13g2_sdfrb* $master]} {
      incr sinks
    } else {
      set sinks -1
      break
    }
  }
  if {!$inverted && $sinks > 0 && $sinks < 8 && [llength [loads $net]] == $sinks} {
    lappend leaves $net
  }
}
puts "ungated leaves with fewer than 8 sinks: [llength $leaves]"

# candidates near the spare flop, by closeness of arrival to the stages'
set middle_arrival [get_property [get_pins [pin_name [$middle_flop findITerm CLK]]] arrival_max_rise]
set reach [ord::microns_to_dbu 400.0]
set candidates {}
foreach net $leaves {
  set sink [lindex [loads $net] 0]
  set far [distance [$net getFirstOutput] $previous_flop]
  if {$far <= $reach} {
    set arrival [get_property [get_pins [pin_name $sink]] arrival_max_rise]
    lappend candidates [list $net [expr {abs($arrival - $middle_arrival)}] $arrival $far]
  }
}
set candidates [lrange [lsort -real -index 1 $candidates] 0 9]
if {[llength $candidates] == 0} {
  error "no ungated leaf within 400 um of the spare flop"
}

# hold at fast for each candidate
# The new nets' wires are estimated until they are routed. The scan data
# path is timed with scan_en held at 1 for a moment, since the functional
# constraints hold it at 0.
set scan_pin [lindex $scan_loads 0]
set previous_clock [$previous_flop findITerm CLK]
proc scan_hold {pin} {
  set_case_analysis 1 [get_ports scan_en]
  set slack [hold_slack $pin]
  set_case_analysis 0 [get_ports scan_en]
  return $slack
}
puts $record "clock candidates at fast: leaf, sinks, distance um, arrival ns, hold at previous D, last stages D, scan data"
set chosen ""
foreach candidate $candidates {
  lassign $candidate net gap arrival far
  $previous_clock connect $net
  set hold_previous [hold_slack [$previous_flop findITerm D]]
  set hold_line [tcl::mathfunc::min {*}[lmap iterm $line_d_pins {hold_slack $iterm}]]
  set hold_scan [scan_hold $scan_pin]
  set worst [tcl::mathfunc::min $hold_previous $hold_line $hold_scan]
  puts $record [format "  %s %d %s %.3f %.3f %.3f %.3f" [$net getName] [llength [loads $net]] [um $far] $arrival \
                  $hold_previous $hold_line $hold_scan]
  if {$chosen eq "" || $worst > $chosen_worst + 0.02 || ($worst > $chosen_worst - 0.02 && $far < $chosen_far)} {
    set chosen $net
    set chosen_worst $worst
    set chosen_far $far
  }
  $previous_clock disconnect
}
$previous_clock connect $chosen
dict set touched [$chosen getName] $chosen
puts "clock from [$chosen getName], worst hold figure [format %.3f $chosen_worst] ns"

# delay on previous's data if hold needs it
set hold_margin 0.1
set used_buffers {}
foreach buffer $delay_buffers {
  if {[hold_slack [$previous_flop findITerm D]] >= $hold_margin} {
    break
  }
  untie $buffer
  set input [$buffer findITerm A]
  set delayed [odb::dbNet_create $block u_line_sync_dist.previous_data_[expr {[llength $used_buffers] + 1}]]
  set source [[$previous_flop findITerm D] getNet]
  $input disconnect
  $input connect $source
  [$previous_flop findITerm D] disconnect
  [$previous_flop findITerm D] connect $delayed
  [output_of $buffer] connect $delayed
  dict set touched [$delayed getName] $delayed
  lappend used_buffers $buffer
}
set hold_previous [hold_slack [$previous_flop findITerm D]]
set hold_line [tcl::mathfunc::min {*}[lmap iterm $line_d_pins {hold_slack $iterm}]]
puts [format "hold at fast before routing: previous D %.3f ns, last stages D %.3f ns" $hold_previous $hold_line]
if {$hold_previous < 0 || $hold_line < 0} {
  error "hold at fast is missed before routing"
}

# record the cells and taps
puts $record "spare group: $spare_group"
foreach inst [list $previous_flop $inverter $nor {*}$used_buffers] {
  lassign [$inst getLocation] x y
  puts $record "cell: [$inst getName] [[$inst getMaster] getName] at ([um $x], [um $y]) um"
}
foreach {role net} [list clock $chosen reset $reset_net scan_enable $scan_net] {
  puts $record "$role: [$net getName], driver [pin_name [$net getFirstOutput]], [llength [loads $net]] loads after the ECO"
}
puts $record "scan: [$previous_flop getName] follows [$middle_flop getName], ahead of [[$scan_pin getInst] getName]"
puts $record [format "hold at fast before routing: previous D %.3f ns, last stages D %.3f ns" $hold_previous $hold_line]
close $record

# scan chains of the level after the ECO, in the stitch report's form
proc scan_next {net} {
  set found {}
  set front [list $net]
  while {[llength $front]} {
    set front [lassign $front net]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port $bterm]
      }
    }
    foreach load [loads $net] {
      set inst [$load getInst]
      if {[is_buffer $inst]} {
        lappend front [[output_of $inst] getNet]
      } elseif {[[$load getMTerm] getName] eq "SCD"} {
        lappend found [list flop $inst]
      }
    }
  }
  if {[llength $found] != 1} {
    error "[$net getName] leads to [llength $found] scan inputs or outputs"
  }
  return [lindex $found 0]
}

set base_chains [open $::env(ECO_CHAINS)]
set chains_file [open $out/scan_chains.txt w]
foreach line [split [string trim [read $base_chains]] \n] {
  if {![regexp {^chain (\d+): (\d+) flops, (\S+) } $line -> chain base_length input_port]} {
    error "unread line in the base's stitch report: $line"
  }
  lassign [scan_next [[$block findBTerm $input_port] getNet]] kind step
  set flops {}
  while {$kind eq "flop"} {
    set flop $step
    if {$flop in $flops} {
      error "chain $chain loops at [$flop getName]"
    }
    lappend flops $flop
    lassign [scan_next [[$flop findITerm Q] getNet]] kind step
  }
  puts $chains_file "chain $chain: [llength $flops] flops, $input_port [[lindex $flops 0] getName] to [[lindex $flops end] getName] [$step getName]"
  puts "scan chain $chain: [llength $flops] flops, $base_length in the base"
}
close $base_chains
close $chains_file

# routing of the touched nets
# Each touched net loses its wires and is routed again.
foreach name [lsort [dict keys $touched]] {
  set net [dict get $touched $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set touched_file [open $out/touched_nets.txt w]
puts $touched_file [join [lsort [dict keys $touched]] \n]
close $touched_file
global_route -end_incremental -congestion_report_file $out/congestion.rpt

# hold the lanes as special wires while the router runs
# The lanes are ordinary wires on TopMetal2, above the routing layers, so
# the router would rip them up. As special wires of the same boxes it leaves
# them alone, and the flow's own lane step makes them wires again after.
set top_metal2 [[ord::get_db_tech] findLayer TopMetal2]
foreach net [$block getNets] {
  if {![regexp {^lane_[pn]\[\d\]$} [$net getName]]} {
    continue
  }
  set box [[$net getWire] getBBox]
  odb::dbWire_destroy [$net getWire]
  $net setSpecial
  set wire [odb::dbSWire_create $net ROUTED]
  odb::dbSBox_create $wire $top_metal2 [$box xMin] [$box yMin] [$box xMax] [$box yMax] IOWIRE
}

detailed_route -output_drc $out/route_drc.rpt -verbose 1
source $::env(CLUSTER_FLOW)/lanes.tcl

# checks on the result
# A diode would be a new cell, so an antenna violation stops the ECO.
write_db $out/lid_cluster.odb
if {[check_antennas -report_file $out/antennas.log] > 0} {
  error "the ECO's wires break the antenna rules"
}
