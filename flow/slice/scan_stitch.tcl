# Scan chains by place

set block [ord::get_db_block]
set chain_count 2
set chain_limit 1000
set strip_height 40.0

# Synchronizer wrappers name their first stage sync_meta. A chain that ends
# there would feed a first stage straight to a port, so none may end on one.
set first_stage_pattern {*sync_meta*}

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

# The buffer between a scan port and the chain, made where the port has none.
# An output port loses the tie cell that held it at 0.
proc port_buffer {port {master sg13g2_buf_2}} {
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
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] "${name}buffer"]
  set box [$port getBBox]
  $buffer setLocation [$box xMax] [$box yMin]
  $buffer setPlacementStatus PLACED
  if {[$port getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $port_net
    net_of [$buffer findITerm X]
  } else {
    [$buffer findITerm X] connect $port_net
  }
  return $buffer
}

# collect the scan flops
set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} {
    lappend flops [list $inst {*}[centre $inst]]
  }
}
set total [llength $flops]
if {$total > $chain_count * $chain_limit} {
  error "$total scan flops do not fit $chain_count chains of $chain_limit"
}

# split north to south into equal chains
set flops [lsort -integer -decreasing -index 2 $flops]
set per_chain [expr {($total + $chain_count - 1) / $chain_count}]
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]

  # snake through an even number of strips, so the chain starts and ends on the west side
  set top [lindex $members 0 2]
  set bottom [lindex $members end 2]
  set strips [expr {2 * max(1, int(ceil(($top - $bottom) / [ord::microns_to_dbu $strip_height] / 2.0)))}]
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

  # move the last flop that is no first stage to the end
  set last [expr {[llength $ordered] - 1}]
  while {[string match $first_stage_pattern [[lindex $ordered $last] getName]]} {
    incr last -1
  }
  set end [lindex $ordered $last]
  set ordered [linsert [lreplace $ordered $last $last] end $end]

  # stitch from the scan input through the flops in order
  set input_port [$block findBTerm "scan_in\[$chain\]"]
  set source [[[port_buffer $input_port] findITerm X] getNet]
  foreach flop $ordered {
    set scan_data [$flop findITerm SCD]
    $scan_data disconnect
    $scan_data connect $source
    set source [net_of [$flop findITerm Q]]
  }

  # end on the scan output
  set output_port [$block findBTerm "scan_out\[$chain\]"]
  set buffer_input [[port_buffer $output_port] findITerm A]
  set old_net [$buffer_input getNet]
  $buffer_input disconnect
  $buffer_input connect $source
  if {$old_net ne "NULL" && [llength [$old_net getITerms]] <= 1} {
    foreach iterm [$old_net getITerms] {
      if {[string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
        odb::dbInst_destroy [$iterm getInst]
      }
    }
    if {[llength [$old_net getITerms]] == 0} {
      odb::dbNet_destroy $old_net
    }
  }

  puts $report "chain $chain: [llength $ordered] flops, [$input_port getName] [[lindex $ordered 0] getName] to [$end getName] [$output_port getName]"
  puts "scan chain $chain: [llength $ordered] flops in $strips strips"
}
close $report

# supply the new port buffers
global_connect
