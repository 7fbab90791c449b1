source flow/settings.tcl

read_db $::env(BASE_BUILD)/final.odb

# the routed base refilled with decap cells, and the narrowest fill cells for gaps under four sites
# the placer takes the widest cell first, and sg13g2_fill_8 and sg13g2_fill_4 are at least as wide as the decap cells
remove_fillers
filler_placement {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

set decap 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match sg13g2_decap_* [[$inst getMaster] getName]]} {
        incr decap
    }
}
puts "decap cells placed: $decap"

write_def $::env(BUILD)/final.def
