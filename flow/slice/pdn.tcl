# Slice power grid

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# The cluster joins the TopMetal1 straps from TopMetal2, so they are the
# slice's supply pins and no ring is drawn.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM grid
# The SRAM supply pins run upright on Metal4, so Metal5 straps cross them
# and reach up to the TopMetal1 straps.
define_pdn_grid -name sram -macro -cells RM_IHPSG13_1P_512x64_c2_bm_bist -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width 4.0 -pitch 20.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
