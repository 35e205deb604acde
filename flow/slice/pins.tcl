# Slice pins

source $::env(SLICE_PLAN)/plan.tcl

# place each signal port as the plan says
set block [ord::get_db_block]
set placed 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  if {![dict exists $pin_places $name]} {
    error "the plan has no place for pin $name"
  }
  lassign [dict get $pin_places $name] layer x y
  place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
  incr placed
}
puts "placed $placed pins"
