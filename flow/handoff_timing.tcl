source flow/libs.tcl

# cell and SRAM views of the corner
set corner $::env(CORNER)
set sram_corner [dict get {slow_1p08V_125C slow_1p08V_125C typ_1p20V_25C typ_1p20V_25C fast_1p32V_m40C fast_1p32V_m55C} $corner]
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_$sram_corner.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_$sram_corner.lib
read_db $::env(BUILD)/final.odb
read_spef $::env(SPEF)

# the model is written without the input drivers, because write_timing_model adds the driving cell to every arc
set source [open $::env(SDC)]
set lines [lsearch -all -inline -not -regexp [split [read $source] \n] {^\s*set_driving_cell}]
close $source
set views_sdc $::env(BUILD)/handoff_work/views_$corner.sdc
file mkdir [file dirname $views_sdc]
set sink [open $views_sdc w]
puts $sink [join $lines \n]
close $sink

set ::clock_tree_built 1
read_sdc $views_sdc

# read again, because loads that the SDC sets after a read are timed wrongly until the next one
read_spef $::env(SPEF)

report_checks -path_delay min_max -format end -group_path_count 1
write_timing_model -library_name $::env(TOP)_$corner -cell_name $::env(TOP) $::env(LIBERTY)
