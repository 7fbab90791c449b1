source flow/libs.tcl
source flow/settings.tcl

set ::clock_tree_built 1
read_stage_scenes $::env(ROUTED_STAGE)

filler_placement $fill_cells
global_connect
check_placement -verbose

write_db $::env(BUILD)/final.odb
write_def $::env(BUILD)/final.def
write_verilog -remove_cells $fill_cells $::env(BUILD)/final.v
