# Receiver capture branch of rx_clk

# The receiver's outputs can change 0.8 ns after rx_clk, so the flops that
# capture them take rx_clk from a branch of their own: one buffer beside the
# clock mux and leaf buffers beside the flops. The rest of the domain keeps
# the deeper tree.
set block [ord::get_db_block]
set root_master [[ord::get_db] findMaster sg13g2_buf_16]
set leaf_master [[ord::get_db] findMaster sg13g2_buf_8]
set leaf_fanout 7

# find the capture flops and the root of the domain's tree
set capture {}
foreach pin [get_fanout -from [get_pins {u_rx_phy/rx_data* u_rx_phy/rx_valid u_rx_phy/rx_frame}] -endpoints_only -flat] {
  lappend capture [$block findInst [get_full_name [get_cells -of_objects $pin]]]
}
set capture [lsort -unique $capture]
# The clock mux is found by name, since the tree may put a buffer between
# the receiver's pin and the mux; a branch hung before the mux would run the
# capture flops on rx_clk in test mode too.
set mux_cells [get_cells -hierarchical -filter "ref_name =~ sg13g2_mux2_*" *u_rx_clock_mux*]
if {[llength $mux_cells] != 1} {
  error "expected one rx_clk mux, found [llength $mux_cells]"
}
set mux [$block findInst [get_full_name $mux_cells]]
set root_net [[$mux findITerm X] getNet]

# The mux's functional input must come from the receiver's rx_clk pin. The
# tree builder may put a root buffer in between, which delays the whole
# domain and the capture branch with it, so such buffers are taken out and
# the mux takes the pin's net again.
proc drives_rx_clk_pin {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] getName] eq "u_rx_phy" && [[$iterm getMTerm] getName] eq "rx_clk"} {
      return 1
    }
  }
  return 0
}
set mux_input [$mux findITerm A0]
while {![drives_rx_clk_pin [$mux_input getNet]]} {
  set net [$mux_input getNet]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]] || [llength [$net getITerms]] != 2} {
    error "the rx_clk mux's functional input does not come from u_rx_phy/rx_clk through single buffers"
  }
  set upper [[$driver findITerm A] getNet]
  puts "rx capture branch: removed [$driver getName] between u_rx_phy/rx_clk and the mux"
  $mux_input disconnect
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  $mux_input connect $upper
}
puts "rx capture branch: [llength $capture] flops on [$root_net getName] from [$mux getName]"

# branch buffer beside the mux
set branch [odb::dbInst_create $block $root_master rx_capture_clkbuf_root]
set branch_net [odb::dbNet_create $block rx_capture_clk_root]
$branch_net setSigType CLOCK
[$branch findITerm A] connect $root_net
[$branch findITerm X] connect $branch_net
lassign [$mux getLocation] mux_x mux_y
$branch setLocation $mux_x [expr {$mux_y + [ord::microns_to_dbu 3.78]}]
$branch setPlacementStatus PLACED
set branch_cells [list $branch]
set branch_nets [list $branch_net]

# group the flops along the receiver's edge, a leaf buffer each
proc centre_y {inst} {
  set box [$inst getBBox]
  expr {([$box yMin] + [$box yMax]) / 2}
}
set capture [lsort -command {apply {{a b} {expr {[centre_y $a] - [centre_y $b]}}}} $capture]
set groups [expr {([llength $capture] + $leaf_fanout - 1) / $leaf_fanout}]
set size [expr {([llength $capture] + $groups - 1) / $groups}]
set old_nets {}
for {set group 0} {$group < $groups} {incr group} {
  set members [lrange $capture [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
  set buffer [odb::dbInst_create $block $leaf_master "rx_capture_clkbuf_$group"]
  set net [odb::dbNet_create $block "rx_capture_clk_$group"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $branch_net
  [$buffer findITerm X] connect $net
  set x 0
  set y 0
  foreach flop $members {
    set clock_pin [$flop findITerm CLK]
    lappend old_nets [$clock_pin getNet]
    $clock_pin disconnect
    $clock_pin connect $net
    set box [$flop getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  $buffer setLocation [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]
  $buffer setPlacementStatus PLACED
  lappend branch_cells $buffer
  lappend branch_nets $net
  puts "rx capture branch: [$buffer getName] drives [llength $members] flops"
}

# remove tree buffers left with nothing to drive
foreach net [lsort -unique $old_nets] {
  while {$net ne "NULL" && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
    set driver [[lindex [$net getITerms] 0] getInst]
    set input_net [[lindex [lmap iterm [$driver getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0] getNet]
    puts "rx capture branch: removed [$driver getName], left without loads"
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input_net
  }
}

# The branch joins the mux's region by the receiver.
set group [$mux getGroup]
if {$group ne "NULL"} {
  foreach cell $branch_cells {
    $group addInst $cell
  }
}

# Keep the branch as built, since repair would otherwise balance it
# against the deeper tree.
foreach cell $branch_cells {
  set_dont_touch [get_cells [$cell getName]]
}
foreach net $branch_nets {
  set_dont_touch [get_nets [$net getName]]
}

# supply the new buffers
global_connect
