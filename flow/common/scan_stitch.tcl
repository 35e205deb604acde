# Scan chains by place

set block [ord::get_db_block]
set chain_limit 1000
set strip_height 40.0

# chain numbers and rules of the level
set chains $::env(SCAN_CHAINS)
set strip_step [expr {[info exists ::env(SCAN_EVEN_STRIPS)] && $::env(SCAN_EVEN_STRIPS) ? 2 : 1}]
set chain_clock [expr {[info exists ::env(SCAN_CLOCK)] ? $::env(SCAN_CLOCK) : ""}]
set buffer_in_core [expr {[info exists ::env(SCAN_BUFFER_IN_CORE)] && $::env(SCAN_BUFFER_IN_CORE)}]

# Synchronizer wrappers name their first stage sync_meta, and no chain may
# end on one, since it would feed a first stage straight to a port.
set first_stage_pattern {*sync_meta*}

# The port or pin that a flop's clock comes from, through buffers and inverters.
proc clock_source {flop} {
  set net [[$flop findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {$master eq "sg13g2_slgcp_1"} {
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    if {![regexp {^sg13g2_(buf|inv|clkbuf|clkinv)} $master]} {
      return "[$inst getName]/[[$driver getMTerm] getName]"
    }
    set net [[lindex [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0] getNet]
  }
  return ""
}

# Without a chain clock every flop may start or end a chain.
proc on_clock {flop clock} {
  expr {$clock eq "" || [clock_source $flop] eq $clock}
}

proc net_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[[$iterm getInst] getName]_[[$iterm getMTerm] getName]"]
    $iterm connect $net
  }
  return $net
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc is_buffer {inst} {
  string match sg13g2_buf_* [[$inst getMaster] getName]
}

# The buffer between a scan port and its chain: the port's own buffer where
# synthesis left one, else a new one, and a tie cell that held an output low
# goes. A new buffer starts at the port's inner end, or at the nearest point
# of the core where the level asks for that.
proc port_buffer {port in_core} {
  set block [ord::get_db_block]
  set port_net [$port getNet]
  if {[$port getIoType] eq "INPUT"} {
    foreach load [$port_net getITerms] {
      if {[is_buffer [$load getInst]]} {
        return [$load getInst]
      }
    }
  } else {
    set driver [$port_net getFirstOutput]
    if {$driver ne "NULL" && [is_buffer [$driver getInst]]} {
      return [$driver getInst]
    }
    if {$driver ne "NULL"} {
      set tie [$driver getInst]
      if {![string match sg13g2_tie* [[$tie getMaster] getName]]} {
        error "[$port getName] is driven by [$tie getName], neither a buffer nor a tie cell"
      }
      odb::dbInst_destroy $tie
    }
  }
  set name [regsub -all {[][]} [$port getName] _]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] "${name}buffer"]
  set box [$port getBBox]
  if {$in_core} {
    set core [$block getCoreArea]
    $buffer setLocation [expr {max([$box xMin], [$core xMin])}] [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - 4000)}]
  } else {
    $buffer setLocation [$box xMax] [$box yMin]
  }
  $buffer setPlacementStatus PLACED
  if {[$port getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $port_net
    net_of [$buffer findITerm X]
  } else {
    [$buffer findITerm X] connect $port_net
  }
  return $buffer
}

# disconnect an input and drop a tie cell left with nothing to drive
proc free_input {iterm} {
  set old [$iterm getNet]
  $iterm disconnect
  if {$old eq "NULL"} {
    return
  }
  set left [$old getITerms]
  if {[llength $left] == 1 && [string match sg13g2_tie* [[[lindex $left 0] getInst] getMaster] getName]]} {
    odb::dbInst_destroy [[lindex $left 0] getInst]
  }
  if {![llength [$old getITerms]] && ![llength [$old getBTerms]]} {
    odb::dbNet_destroy $old
  }
}

# collect the scan flops; macros carry their own chains
set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} {
    lappend flops [list $inst {*}[centre $inst]]
  }
}
set total [llength $flops]
if {$total > [llength $chains] * $chain_limit} {
  error "$total scan flops do not fit [llength $chains] chains of $chain_limit"
}

# split north to south into equal chains
set flops [lsort -integer -decreasing -index 2 $flops]
set per_chain [expr {($total + [llength $chains] - 1) / [llength $chains]}]
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set start 0
foreach chain $chains {
  set members [lrange $flops $start [expr {$start + $per_chain - 1}]]
  incr start $per_chain

  # snake through strips from north to south, an even number where the level asks
  set top [lindex $members 0 2]
  set bottom [lindex $members end 2]
  set strips [expr {$strip_step * max(1, int(ceil(($top - $bottom) / [ord::microns_to_dbu $strip_height] / double($strip_step))))}]
  set span [expr {$top - $bottom + 1}]
  set ordered {}
  for {set strip 0} {$strip < $strips} {incr strip} {
    set row {}
    foreach member $members {
      if {min($strips - 1, int(($top - [lindex $member 2]) * $strips / $span)) == $strip} {
        lappend row $member
      }
    }
    set direction [expr {$strip % 2 ? "-decreasing" : "-increasing"}]
    lappend ordered {*}[lmap member [lsort -integer $direction -index 1 $row] { lindex $member 0 }]
  }

  # Move the last flop that is no first stage and runs on the chain clock
  # itself to the end. A chain that ended in another domain would cross to
  # the chain clock at the scan output in functional mode.
  set last [expr {[llength $ordered] - 1}]
  while {[string match $first_stage_pattern [[lindex $ordered $last] getName]]
         || ![on_clock [lindex $ordered $last] $chain_clock]} {
    incr last -1
  }
  set end [lindex $ordered $last]
  set ordered [linsert [lreplace $ordered $last $last] end $end]

  # Likewise start on a flop of the chain clock, since a scan input is timed
  # on that clock and would cross into another domain at once.
  set first 0
  while {![on_clock [lindex $ordered $first] $chain_clock]} {
    incr first
  }
  set start_flop [lindex $ordered $first]
  set ordered [linsert [lreplace $ordered $first $first] 0 $start_flop]

  # stitch from the scan input through the flops to the scan output
  set input_port [$block findBTerm "scan_in\[$chain\]"]
  set source [[[port_buffer $input_port $buffer_in_core] findITerm X] getNet]
  foreach flop $ordered {
    set scan_data [$flop findITerm SCD]
    $scan_data disconnect
    $scan_data connect $source
    set source [net_of [$flop findITerm Q]]
  }
  set output_port [$block findBTerm "scan_out\[$chain\]"]
  set buffer_input [[port_buffer $output_port $buffer_in_core] findITerm A]
  free_input $buffer_input
  $buffer_input connect $source

  puts $report "chain $chain: [llength $ordered] flops, [$input_port getName] [[lindex $ordered 0] getName] to [$end getName] [$output_port getName]"
  puts "scan chain $chain: [llength $ordered] flops in $strips strips"
}
close $report

# supply the new port buffers
global_connect
