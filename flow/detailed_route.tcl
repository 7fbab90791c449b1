source flow/libs.tcl
source flow/settings.tcl

set ::clock_tree_built 1
read_stage_scenes 12_global_route
set_routing_layers -signal $signal_layers -clock $clock_layers
read_guides $::env(BUILD)/12_global_route.guide

detailed_route -output_drc $::env(BUILD)/reports/route_drc.rpt \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer [lindex [split $signal_layers -] 1] \
    -verbose 1
check_antennas

write_db $::env(BUILD)/13_detailed_route.odb
