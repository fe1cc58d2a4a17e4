# puv_quadrant power grid: Metal1 rails, TopMetal1 pins, Metal5 straps across the SRAMs

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# cell grid
# The TopMetal1 straps are the quadrant's supply pins, where the top's TopMetal2 straps land.
# The rails join them directly: Metal5 runs parallel to the rails, and pdngen leaves every
# rail between two Metal5 straps unconnected (PDN-0179), so Metal5 straps serve the SRAMs only.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 5.0 -pitch 60.0 -offset 30.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM grid
# The macros' supply pins run north-south on Metal4, so Metal5 straps cross them and meet
# the TopMetal1 straps above.
define_pdn_grid -name sram -macro -cells RM_IHPSG13_2P_512x32_c2_bm_bist -grid_over_boundary -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width 2.2 -pitch 18.9 -offset 9.45
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
