source flow/libs.tcl
source flow/settings.tcl

read_stage 6_scan_swap
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
set_dont_touch [get_cells -filter "ref_name == sg13g2_slgcp_1" *]

global_placement -timing_driven -routability_driven -density $place_density

write_db $::env(BUILD)/7_place_gp.odb
