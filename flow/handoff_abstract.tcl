source flow/libs.tcl
source flow/settings.tcl

read_db $::env(BUILD)/final.odb

write_abstract_lef -bloat_occupied_layers $::env(HANDOFF)/$::env(TOP).lef
write_verilog -include_pwr_gnd -remove_cells $fill_cells $::env(HANDOFF)/$::env(TOP)_pg.v
