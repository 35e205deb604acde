# Lanes as routed wires

# The floorplan draws the lanes as special wires, which the router leaves
# alone. Once routing is done each becomes an ordinary routed wire of the
# same shape, so that extraction annotates it like every other net.
set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer TopMetal2]
set width [$layer getWidth]
set lanes 0
foreach net [$block getNets] {
  if {![regexp {^lane_[pn]\[\d\]$} [$net getName]]} {
    continue
  }
  set boxes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    if {$y2 - $y1 != $width} {
      error "lane [$net getName] is [expr {$y2 - $y1}] wide, not the layer's [$width]"
    }
    set y [expr {($y1 + $y2) / 2}]
    $encoder newPath $layer ROUTED
    $encoder addPoint [expr {$x1 + $width / 2}] $y
    $encoder addPoint [expr {$x2 - $width / 2}] $y
  }
  $encoder end
  incr lanes
}
puts "lanes as routed wires: $lanes"
