# Cluster hook before the clock tree

# Put the rx_clk mux beside the receiver's rx_clk pin, so that both of its
# branches start there and the capture branch stays short.
set block [ord::get_db_block]
set mux [$block findInst [get_full_name [get_cells -hierarchical -filter "ref_name =~ sg13g2_mux2_*" *u_rx_clock_mux*]]]
set clock_pin [[$block findInst u_rx_phy] findITerm rx_clk]
set box [$clock_pin getBBox]
$mux setLocation [expr {[$box xMax] + [ord::microns_to_dbu 12.0]}] [$box yMin]
$mux setPlacementStatus PLACED
detailed_placement
puts "placed [$mux getName] at ([ord::dbu_to_microns [lindex [$mux getLocation] 0]], [ord::dbu_to_microns [lindex [$mux getLocation] 1]])"
