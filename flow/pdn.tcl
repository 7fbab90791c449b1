source flow/libs.tcl
source flow/settings.tcl

read_kit_lefs
read_db $::env(BUILD)/4_pins.odb

# supplies, the array supply joined to VDD
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails, Metal5 east-west, TopMetal1 north-south
# the Metal5 straps lie midway between two rails, because a strap over a rail of the
# other net would block that rail's via stack to TopMetal1 along the whole row
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer Metal5 -width $m5_width -spacing [expr {$row_height - $m5_width}] -pitch $m5_pitch \
    -offset [expr {3.5 * $row_height}] -starts_with POWER
add_pdn_stripe -grid core -layer TopMetal1 -width $tm1_width -spacing $tm1_spacing -pitch $tm1_pitch -offset [expr {$tm1_pitch / 2}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM supply pins under the Metal5 straps
define_pdn_grid -macro -name sram -cells {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} -grid_over_boundary
add_pdn_connect -grid sram -layers {Metal4 Metal5}

pdngen
check_power_grid -floorplanning -net VDD
check_power_grid -floorplanning -net VSS

write_db $::env(BUILD)/5_pdn.odb
