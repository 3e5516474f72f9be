source flow/settings.tcl
load_stage 2_scan

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: rails, horizontal Metal5 and vertical TopMetal1 straps, pins on TopMetal1
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 5.0 -pitch 60.0 -offset 20.0 -extend_to_boundary
# rails and Metal5 straps run alike, so both drop to the rails from TopMetal1
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM grid: the supply pins (VDD!, VDDARRAY!, VSS!) stand upright on Metal4 in the periphery, so close
# Metal5 straps cross all of them
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {RM_IHPSG13_1P_256x64_c2_bm_bist
  RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} -halo 2.0
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 10.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# Metal5 straps between the rails join TopMetal1 only; built in a second pass because the first would
# take them for the rails' next layer
pdngen -reset
define_pdn_grid -name straps -voltage_domains CORE
add_pdn_stripe -grid straps -layer Metal5 -width 1.8 -spacing 1.98 -pitch 30.24 -offset 0.99
add_pdn_connect -grid straps -layers {Metal5 TopMetal1}
pdngen

# every supply pin must reach the grid
foreach net {VDD VSS} { check_power_grid -net $net }

write_db $flow_dir/3_grid.odb
