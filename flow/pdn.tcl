# supply nets
# The SRAM array supply VDDARRAY! joins VDD with the periphery supply VDD!.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# block grid
# Metal1 rails, horizontal Metal5 straps and vertical TopMetal1 straps, which
# are the block's supply pins. TopMetal2 belongs to the top level.
define_pdn_grid -name block -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid block -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid block -layer Metal5 -width 2.2 -pitch 37.8 -offset 9.45
add_pdn_stripe -grid block -layer TopMetal1 -width 5.0 -pitch 50.0 -offset 12.5
add_pdn_connect -grid block -layers {Metal1 TopMetal1}
add_pdn_connect -grid block -layers {Metal5 TopMetal1}

# SRAM grid
# Metal5 straps cross the upright Metal4 supply pins of each SRAM and meet
# the TopMetal1 straps above it.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_512x64_c2_bm_bist} -voltage_domains CORE \
  -halo 2.0 -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.2 -pitch 20.0 -offset 5.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
