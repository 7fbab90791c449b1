source flow/libs.tcl
source flow/settings.tcl

read_stage 8_scan_stitch
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
set_dont_touch [get_cells -filter "ref_name == sg13g2_slgcp_1" *]

# electrical repair, scan_en gets its buffer tree here
estimate_parasitics -placement
repair_design {*}$repair_design_options
detailed_placement

estimate_parasitics -placement
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $::env(BUILD)/9_place_detail.odb
write_def $::env(BUILD)/9_place_detail.def
write_verilog $::env(BUILD)/9_place_detail.v
