# Register regions by the pins

source $::env(CLUSTER_PLAN)/plan.tcl

set block [ord::get_db_block]

# Each group's flops may only sit in their region; other cells may join them.
foreach entry $pin_regions {
  lassign $entry name box pattern
  set cells [get_cells -hierarchical $pattern]
  if {![llength $cells]} {
    error "no instance matches $pattern for region $name"
  }
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  lassign [lmap value $box {ord::microns_to_dbu $value}] x1 y1 x2 y2
  odb::dbBox_create $region $x1 $y1 $x2 $y2
  set group [odb::dbGroup_create $region $name]
  foreach cell $cells {
    $group addInst [$block findInst [get_full_name $cell]]
  }
  puts "region $name: [llength $cells] instances in ($box)"
}
