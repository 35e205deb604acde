# Early read clock of the receive SRAMs

# B_DOUT comes about 7 ns after B_CLK at slow with the derate, and B_CLK
# shares little of the tree with the registers that take its data, so B_CLK
# must reach the SRAM at least read_clock_offset ns before the mean arrival
# at those registers. It is moved up its branch, one stage at a time, to the
# net that drives its tree cell, until it does.
set read_clock_offset 0.25
set block [ord::get_db_block]

proc clock_arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

foreach index {0 1} {
  set sram u_rxbuf_sram${index}.u_macro
  set registers [get_cells -hierarchical -filter "ref_name =~ sg13g2_sdf*" "u_link_tx*g_port?${index}?*data_word*"]
  if {[llength $registers] != 32} {
    error "expected 32 read data registers of $sram, found [llength $registers]"
  }
  set total 0.0
  foreach register $registers {
    set total [expr {$total + [clock_arrival [get_full_name $register]/CLK]}]
  }
  set mean [expr {$total / [llength $registers]}]

  set clock_pin [[$block findInst $sram] findITerm B_CLK]
  set moves 0
  while {[clock_arrival $sram/B_CLK] > $mean - $read_clock_offset} {
    set driver ""
    foreach iterm [[$clock_pin getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} {
      error "$sram/B_CLK is [format %.3f [expr {$mean - [clock_arrival $sram/B_CLK]}]] ns early and its net has no tree cell to pass"
    }
    # an inverter's input carries the other edge, so an inverter pair is passed at once
    set upper [[$driver findITerm A] getNet]
    if {[string match sg13g2_inv_* [[$driver getMaster] getName]]} {
      set second ""
      foreach iterm [$upper getITerms] {
        if {[$iterm isOutputSignal]} {
          set second [$iterm getInst]
        }
      }
      if {$second eq "" || ![string match sg13g2_inv_* [[$second getMaster] getName]]} {
        error "$sram/B_CLK: an inverter of the tree is not followed by another above it"
      }
      set upper [[$second findITerm A] getNet]
    }
    set loads [llength [lsearch -all -not [lmap iterm [$upper getITerms] {$iterm isInputSignal}] 0]]
    if {$loads >= 8} {
      error "$sram/B_CLK: the tree net [$upper getName] above it drives $loads pins already"
    }
    $clock_pin disconnect
    $clock_pin connect $upper
    estimate_parasitics -placement
    incr moves
  }
  puts [format "%s/B_CLK at %.3f ns, %.3f ns before its 32 read registers (mean %.3f ns), %d moves up the tree" \
    $sram [clock_arrival $sram/B_CLK] [expr {$mean - [clock_arrival $sram/B_CLK]}] $mean $moves]
}
