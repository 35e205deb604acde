# Slice hook before global routing

# Set the layer adjustments again here, after placement, so that they shape
# the routes alone and never the placer's cell spreading.
source $::env(SLICE_FLOW)/fastroute.tcl

# Put an antenna diode beside the first cell of every input. The cluster sees
# only the slice's abstract, which has no antenna figures, so its wires onto
# the slice pins could charge those gates unseen.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
foreach port [$block getBTerms] {
  if {[$port getIoType] ne "INPUT" || [$port getSigType] in {POWER GROUND}} {
    continue
  }
  set net [$port getNet]
  set name [regsub -all {[][]} [$port getName] _]
  set diode [odb::dbInst_create $block $diode_master "${name}_diode"]
  set box [$port getBBox]
  $diode setLocation [$box xMax] [$box yMin]
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
  incr diodes
}
puts "placed $diodes input antenna diodes"

# legalize the diodes and supply them
global_connect
detailed_placement
check_placement -verbose
