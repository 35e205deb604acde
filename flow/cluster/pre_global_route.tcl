# Cluster hook before global routing

# Set the layer adjustments here, after placement, so that they shape the
# routes alone and never the placer's cell spreading.
source $::env(CLUSTER_FLOW)/fastroute.tcl

# Put an antenna diode beside each slice input and beside each gate that a
# slice drives. The kit's deck counts a driver that only a higher metal
# joins, so a wire across a slice's edge could charge a gate that neither
# the router nor the deck sees at risk.
set block [ord::get_db_block]
set diode_width [[[ord::get_db] findMaster sg13g2_antennanp] getWidth]
set gap [ord::microns_to_dbu 4.0]
set diodes 0

proc add_diode {net name x y} {
  set diode [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_antennanp] $name]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
}

foreach slice [$block getInsts] {
  if {[[$slice getMaster] getName] ne "lid_slice"} {
    continue
  }
  set slice_box [$slice getBBox]
  foreach iterm [$slice getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin_name [regsub -all {[][]} [[$iterm getMTerm] getName] _]
    if {[$iterm isInputSignal]} {
      # just outside the slice edge nearest the pin
      set box [$iterm getBBox]
      set distances [list \
        [expr {[$box xMin] - [$slice_box xMin]}] [expr {[$slice_box xMax] - [$box xMax]}] \
        [expr {[$box yMin] - [$slice_box yMin]}] [expr {[$slice_box yMax] - [$box yMax]}]]
      set edge [lsearch $distances [tcl::mathfunc::min {*}$distances]]
      set x [lindex [list [expr {[$slice_box xMin] - $gap - $diode_width}] [expr {[$slice_box xMax] + $gap}] [$box xMin] [$box xMin]] $edge]
      set y [lindex [list [$box yMin] [$box yMin] [expr {[$slice_box yMin] - $gap}] [expr {[$slice_box yMax] + $gap}]] $edge]
      add_diode $net "[$slice getName]_${pin_name}_diode" $x $y
      incr diodes
    } else {
      # beside each gate that the output drives
      foreach sink [$net getITerms] {
        set inst [$sink getInst]
        if {![$sink isInputSignal] || [[$inst getMaster] isBlock]} {
          continue
        }
        set box [$inst getBBox]
        add_diode $net "[$slice getName]_${pin_name}_[$inst getId]_diode" [$box xMax] [$box yMin]
        incr diodes
      }
    }
  }
}
puts "placed $diodes antenna diodes at the slices"

# legalize the diodes and supply them
global_connect
detailed_placement
check_placement -verbose
