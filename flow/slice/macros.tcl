# History SRAM placement

source $::env(SLICE_PLAN)/plan.tcl

# find the SRAMs, north one first by name
set srams [lsort [get_cells -filter "ref_name == $sram_master"]]
if {[llength $srams] != 2} {
  error "expected 2 SRAMs of $sram_master, found [llength $srams]"
}

# place them on the north and south edges, pins facing inwards
foreach sram $srams side {north south} {
  lassign [dict get $sram_places $side] x y orientation
  set name [get_full_name $sram]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  puts "placed $name on the $side edge in $orientation"
}

# keep cells out of a halo round each SRAM
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set block [ord::get_db_block]
set core [$block getCoreArea]
foreach sram $srams {
  set box [[$block findInst [get_full_name $sram]] getBBox]
  set x1 [expr {max([$box xMin] - [ord::microns_to_dbu $halo_x], [$core xMin])}]
  set y1 [expr {max([$box yMin] - [ord::microns_to_dbu $halo_y], [$core yMin])}]
  set x2 [expr {min([$box xMax] + [ord::microns_to_dbu $halo_x], [$core xMax])}]
  set y2 [expr {min([$box yMax] + [ord::microns_to_dbu $halo_y], [$core yMax])}]
  odb::dbBlockage_create $block $x1 $y1 $x2 $y2
}

# read data registers beside each SRAM's pins
source $::env(SLICE_FLOW)/read_regions.tcl
