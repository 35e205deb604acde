# Receiver halo check

# no cell between the die edge and the receiver
set receiver [lindex [lmap inst $macros { expr {[[$inst getMaster] getName] eq "lid_rx_phy" ? $inst : [continue]} }] 0]
set halo_east [[$receiver getBBox] xMin]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [[$inst getBBox] xMin] < $halo_east} {
    lappend failures "cell [$inst getName] stands in the receiver's halo"
  }
}
