# Pictures of the ECO

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# mark the patch's cells and every net that it routed
foreach name $::env(PICTURE_CELLS) {
  select -type Inst -name $name -highlight 0
}
foreach name $::env(PICTURE_NETS) {
  select -type Net -name $name -highlight 1
}

# show the cells and the marked nets alone
foreach control {Nets/Signal Nets/Power Nets/Ground Nets/Clock Nets/Reset Nets/Scan Nets/Analog} {
  gui::set_display_controls $control visible false
}

# draw the region of the cells on the marked nets, then the whole cluster
set block [ord::get_db_block]
set xs {}
set ys {}
foreach name $::env(PICTURE_NETS) {
  foreach iterm [[$block findNet $name] getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
}
if {$xs eq ""} {
  error "none of the marked nets joins a cell"
}
set bounds [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
set margin [ord::microns_to_dbu 20.0]
lassign $bounds x1 y1 x2 y2
set area [lmap value [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]] \
            {ord::dbu_to_microns $value}]
save_image -area $area -resolution 0.25 $::env(PICTURE_DETAIL)
puts "wrote $::env(PICTURE_DETAIL)"
set die [[ord::get_db_block] getDieArea]
save_image -area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}] \
  -resolution 2.0 $::env(PICTURE_OUT)
puts "wrote $::env(PICTURE_OUT)"
