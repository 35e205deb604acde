# Decap cells in the row gaps, ahead of detailed routing

# fill the rows with decap cells, and the gaps too narrow for one with fill cells
# Decap cells raise the rows' Activ density to the kit's global minimum, which
# fill outside the rows cannot reach. They go in before the router, which then
# keeps its wires clear of their Metal1; added after routing they break M1.b.
# The placer must fill every gap, so the narrowest take plain fill cells now.
set block [ord::get_db_block]
set before [llength [$block getInsts]]
filler_placement -prefix DECAP_ {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect

# count them
set counts [dict create]
foreach inst [lrange [$block getInsts] $before end] {
  dict incr counts [[$inst getMaster] getName]
}
set added [expr {[llength [$block getInsts]] - $before}]
if {![dict exists $counts sg13g2_decap_8] || $added == 0} {
  error "decap placement: no decap cell among $added new instances"
}
puts "row gaps filled before detailed routing: $counts"
