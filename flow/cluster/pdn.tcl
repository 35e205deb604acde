# Cluster power grid

source $::env(CLUSTER_PLAN)/plan.tcl

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
add_global_connection -net VDDA -inst_pattern [get_full_name [get_cells -hierarchical -filter "ref_name == $receiver_master"]] -pin_pattern {^VDDA$} -power
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# TopMetal2 straps cross the whole die and are the cluster's supply pins.
# They are fed only from their west ends, so their width and pitch come from
# the drop budget.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2 -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $top_metal1_width -pitch $top_metal1_pitch -offset [expr {$top_metal1_pitch / 4}]
add_pdn_stripe -grid core -layer TopMetal2 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset $strap_offset -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# slices
# A slice's supply pins are its TopMetal1 straps, which the TopMetal2 straps cross.
define_pdn_grid -name slices -macro -cells $slice_master -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid slices -layers {TopMetal1 TopMetal2}

# receive SRAMs
# Turned on their side, the SRAMs' Metal4 supply pins run east to west, so
# the TopMetal1 straps cross them and drop stacked vias onto them.
define_pdn_grid -name srams -macro -cells $sram_master -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid srams -layers {Metal4 TopMetal1}

# receiver
define_pdn_grid -name receiver -macro -cells $receiver_master -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid receiver -layers {TopMetal1 TopMetal2}
