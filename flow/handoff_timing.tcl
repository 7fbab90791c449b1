source flow/handoff_libs.tcl

set corner $::env(CORNER)
read_signoff_libraries $corner
read_handoff_netlist $::env(NETLIST) $::env(TOP)
read_spef $::env(SPEF)

# the model is written without the input drivers, because write_timing_model adds the driving cell to every arc
set source [open $::env(SDC)]
set lines [lsearch -all -inline -not -regexp [split [read $source] \n] {^\s*set_driving_cell}]
close $source
set views_sdc $::env(WORK)/views_$corner.sdc
file mkdir [file dirname $views_sdc]
set sink [open $views_sdc w]
puts $sink [join $lines \n]
close $sink

read_sdc $views_sdc

# read again, because loads that the SDC sets after a read are timed wrongly until the next one
read_spef $::env(SPEF)
set_signoff_analysis

report_checks -path_delay min_max -format end -group_path_count 1
write_timing_model -library_name $::env(TOP)_$corner -cell_name $::env(TOP) $::env(LIBERTY)
