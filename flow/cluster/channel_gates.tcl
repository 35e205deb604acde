# Logic out of the channels

# move each gate in a channel to its west end
# The channels' blockages are soft, so that the links' repeaters may stand
# there, and legalization can push a repaired gate in. Such a gate goes back
# to the west end of the horizontal channel, in the top region, and is
# legalized there.
set block [ord::get_db_block]
set channels [lmap blockage [$block getBlockages] {expr {[$blockage isSoft] ? [$blockage getBBox] : [continue]}}]
set west_end [tcl::mathfunc::min {*}[lmap box $channels {$box xMin}]]
set moved 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [regexp {^sg13g2_(buf|inv|dlygate|antennanp|fill|decap)} [$master getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  foreach box $channels {
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
      $inst setLocation [expr {$west_end - [$master getWidth]}] $y
      incr moved
      break
    }
  }
}
puts "moved $moved gates out of the channels"
