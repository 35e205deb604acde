# Clock gate placement

set block [ord::get_db_block]

# move each clock gate to the centre of the registers it clocks
# The gated clock net then stays short, and the tree builder reaches the gate
# where its registers are. Detailed placement legalizes the gates later.
set moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  set xs {}
  set ys {}
  foreach sink [$gated getITerms] {
    if {[$sink getInst] eq $inst} {
      continue
    }
    set box [[$sink getInst] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {[llength $xs] == 0} {
    error "clock gate [$inst getName] clocks nothing"
  }
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] - $width / 2}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys] - $height / 2}]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  incr moved
}
puts "placed $moved clock gates by their registers"
