source flow/libs.tcl

read_db $::env(BUILD)/final.odb

# the stage sessions leave setRC.tcl's estimate on the cut layers, so the kit's resistance per cut is put back
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 typ
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(SPEF)
