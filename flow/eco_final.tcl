source flow/libs.tcl
source flow/settings.tcl

read_kit_lefs
read_def $::env(BUILD)/route_eco/eco.def
set block [ord::get_db_block]

# spares stay held for the next change
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} { $inst setDoNotTouch 1 }
}

check_placement -verbose

write_db $::env(BUILD)/final.odb
write_def $::env(BUILD)/final.def
write_verilog -remove_cells $fill_cells $::env(BUILD)/final.v
