source flow/libs.tcl

# the cells are timed with the platform's Liberty, as sign-off times them, because its tables differ from the kit's
proc read_signoff_libraries {corner} {
    global kit platform
    set sram_corner [dict get {slow_1p08V_125C slow_1p08V_125C typ_1p20V_25C typ_1p20V_25C fast_1p32V_m40C fast_1p32V_m55C} $corner]
    read_liberty $platform/lib/sg13g2_stdcell_$corner.lib
    read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_$sram_corner.lib
    read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_$sram_corner.lib
}

proc read_handoff_netlist {netlist top} {
    read_kit_lefs
    read_verilog $netlist
    link_design $top
}

# the analysis and the checks that sign-off adds to the SDC
proc set_signoff_analysis {} {
    set_operating_conditions -analysis_type on_chip_variation
    set ::sta_recovery_removal_checks_enabled 1
    set ::sta_gated_clock_checks_enabled 1
}
