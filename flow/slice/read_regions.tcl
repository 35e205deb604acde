# Read data registers at the history SRAMs

# A_DOUT comes about 6.8 ns after A_CLK at slow, and the constraints hold
# each A_DOUT net to 64 fF. A register placed by wire length alone sits far
# enough from its pin that repair splits the net with a buffer of about
# 0.25 ns, so each SRAM's read registers stand in a strip along its pin edge,
# just outside the halo, where the net stays short and unbuffered.
set read_strip_depth 15.12
set read_strip_margin 5.0
set block [ord::get_db_block]
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y

foreach sram $srams {
  set name [get_full_name $sram]
  set inst [$block findInst $name]
  set box [$inst getBBox]

  # registers on the read data nets
  set registers {}
  set pin_x {}
  set pin_y {}
  foreach iterm [$inst getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    lappend pin_x $x
    lappend pin_y $y
    foreach load [[$iterm getNet] getITerms] {
      set master [[$load getInst] getMaster]
      if {[$load isInputSignal] && [string match sg13g2_sdf* [$master getName]]} {
        lappend registers [$load getInst]
      }
    }
  }
  if {[llength $registers] != 64} {
    error "expected 64 read data registers on $name/A_DOUT, found [llength $registers]"
  }

  # strip beside the pin edge, outside the halo
  set x1 [expr {[tcl::mathfunc::min {*}$pin_x] - [ord::microns_to_dbu $read_strip_margin]}]
  set x2 [expr {[tcl::mathfunc::max {*}$pin_x] + [ord::microns_to_dbu $read_strip_margin]}]
  set pin_edge [expr {[tcl::mathfunc::min {*}$pin_y]}]
  set depth [ord::microns_to_dbu $read_strip_depth]
  set gap [ord::microns_to_dbu $halo_y]
  if {abs($pin_edge - [$box yMin]) < abs($pin_edge - [$box yMax])} {
    set y2 [expr {[$box yMin] - $gap}]
    set y1 [expr {$y2 - $depth}]
  } else {
    set pin_edge [expr {[tcl::mathfunc::max {*}$pin_y]}]
    set y1 [expr {[$box yMax] + $gap}]
    set y2 [expr {$y1 + $depth}]
  }

  # fence the registers into it
  set region_name [string map {. _} $name]_read
  set region [odb::dbRegion_create $block $region_name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x1 $y1 $x2 $y2
  set group [odb::dbGroup_create $region $region_name]
  foreach register $registers {
    $group addInst $register
  }
  puts [format "read registers of %s: %d in (%.2f %.2f %.2f %.2f)" $name [llength $registers] \
    [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y1] [ord::dbu_to_microns $x2] [ord::dbu_to_microns $y2]]
}
