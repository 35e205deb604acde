# Cluster macro placement

source $::env(CLUSTER_PLAN)/plan.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]

proc microns {value} {
  return [ord::microns_to_dbu $value]
}

# place every instance of a master by the plan's index, in name order
proc place_by_plan {master places} {
  set cells [lsort -dictionary [lmap cell [get_cells -hierarchical -filter "ref_name == $master"] {get_full_name $cell}]]
  if {[llength $cells] != [dict size $places]} {
    error "expected [dict size $places] instances of $master, found [llength $cells]"
  }
  set placed {}
  foreach name $cells index [lsort -integer [dict keys $places]] {
    lassign [dict get $places $index] x y orientation
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    puts "placed $name at ($x, $y) $orientation"
    lappend placed $name
  }
  return $placed
}

# slices, receive SRAMs and receiver
set slices [place_by_plan $slice_master $slice_places]
set srams [place_by_plan $sram_master $sram_places]
set receiver [place_by_plan $receiver_master [dict create 0 $receiver_place]]

# keep cells off the west strip and a ring round each SRAM and the receiver
set core [$block getCoreArea]
lassign $receiver_halo halo_x1 halo_y1 halo_x2 halo_y2
odb::dbBlockage_create $block [$core xMin] [$core yMin] [microns $halo_x2] [$core yMax]
foreach name [concat $srams $receiver] {
  set box [[$block findInst $name] getBBox]
  set ring [microns $macro_ring]
  odb::dbBlockage_create $block \
    [expr {max([$box xMin] - $ring, [$core xMin])}] [expr {max([$box yMin] - $ring, [$core yMin])}] \
    [expr {min([$box xMax] + $ring, [$core xMax])}] [expr {min([$box yMax] + $ring, [$core yMax])}]
}

# Keep logic out of the channels between the slices, which the links to the
# eastern slices need for their wires. The blockages are soft, so the
# repeaters and diodes of those links may still stand there.
set slice_boxes [lmap name $slices {[$block findInst $name] getBBox}]
set west_x2 [tcl::mathfunc::min {*}[lmap box $slice_boxes {$box xMax}]]
set east_x1 [tcl::mathfunc::max {*}[lmap box $slice_boxes {$box xMin}]]
set south_y2 [tcl::mathfunc::min {*}[lmap box $slice_boxes {$box yMax}]]
set north_y1 [tcl::mathfunc::max {*}[lmap box $slice_boxes {$box yMin}]]
set array_x1 [tcl::mathfunc::min {*}[lmap box $slice_boxes {$box xMin}]]
set array_x2 [tcl::mathfunc::max {*}[lmap box $slice_boxes {$box xMax}]]
set array_y1 [tcl::mathfunc::min {*}[lmap box $slice_boxes {$box yMin}]]
set array_y2 [tcl::mathfunc::max {*}[lmap box $slice_boxes {$box yMax}]]
foreach channel [list [list $array_x1 $south_y2 $array_x2 $north_y1] [list $west_x2 $array_y1 $east_x1 $array_y2]] {
  set blockage [odb::dbBlockage_create $block {*}$channel]
  $blockage setSoft
}

# receiver halo
# No wire below TopMetal2 may cross the strip between the die edge and the
# receiver, so every lower layer is obstructed there.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
  odb::dbObstruction_create $block [$tech findLayer $layer] \
    [microns $halo_x1] [microns $halo_y1] [microns $halo_x2] [microns $halo_y2]
}

# lanes
# Each lane runs straight from its west pin to the receiver on TopMetal2. The
# wire is drawn here as special wiring, since signal routing stops at Metal5.
set top_metal2 [$tech findLayer TopMetal2]
foreach {name span} $west_pins {
  if {$name eq "VDDA"} {
    continue
  }
  lassign $span y1 y2 x2
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  set pin [odb::dbBPin_create $bterm]
  odb::dbBox_create $pin $top_metal2 0 [microns $y1] [microns $lane_pin_depth] [microns $y2]
  $pin setPlacementStatus FIRM
  $net setSpecial
  set wire [odb::dbSWire_create $net ROUTED]
  odb::dbSBox_create $wire $top_metal2 0 [microns $y1] [microns $x2] [microns $y2] IOWIRE
  puts "lane $name on TopMetal2 from the west edge to x = $x2"
}

# VDDA
# The analog supply has its own pin on the west edge, level with the
# receiver's VDDA pin, and one TopMetal2 strap between them. Both are drawn
# before the grid, so that the grid's straps keep clear of them.
set vdda [odb::dbNet_create $block VDDA]
$vdda setSpecial
$vdda setSigType POWER
lassign [dict get $west_pins VDDA] y1 y2 x2
set bterm [odb::dbBTerm_create $vdda VDDA]
$bterm setSigType POWER
$bterm setIoType INOUT
set pin [odb::dbBPin_create $bterm]
odb::dbBox_create $pin $top_metal2 0 [microns $y1] [microns $lane_pin_depth] [microns $y2]
$pin setPlacementStatus FIRM
set wire [odb::dbSWire_create $vdda ROUTED]
odb::dbSBox_create $wire $top_metal2 0 [microns $y1] [microns $x2] [microns $y2] STRIPE
puts "VDDA on TopMetal2 from the west edge to x = $x2"
