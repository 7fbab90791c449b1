source flow/libs.tcl

read_kit_lefs
read_db $::env(BUILD)/8_scan_stitch.odb

# the equivalence check compares functional ports only
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
        $bterm disconnect
        odb::dbBTerm_destroy $bterm
    }
}
write_verilog $::env(EQUIV_NETLIST)
