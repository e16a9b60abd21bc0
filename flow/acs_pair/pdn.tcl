# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cells: Metal1 rails under TopMetal1 stripes, which are the
# partition's supply pins; TopMetal2 is left to the top
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -pitch 7.56 -offset 0 -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6 -extend_to_boundary
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}

# slot memories: Metal5 stripes across their upright Metal4 supply pins
define_pdn_grid -macro -name memory_grid -voltage_domains CORE -cells {RM_IHPSG13_2P_1024x32_c2_bm_bist} -halo 2.0
add_pdn_stripe -grid memory_grid -layer Metal5 -width 2.2 -pitch 25.2 -offset 6.0
add_pdn_connect -grid memory_grid -layers {Metal4 Metal5}
add_pdn_connect -grid memory_grid -layers {Metal5 TopMetal1}
