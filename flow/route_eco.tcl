source flow/libs.tcl
source flow/settings.tcl

set ::clock_tree_built 1
read_stage_scenes 13_detailed_route
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
file mkdir $::env(BUILD)/route_eco

# Sign-off's extractor splits the resistor network of a few nets whose wires the router left
# connected, and then finds them open. The open extractor lists them from the DEF, and they
# are routed again until it lists none.
proc split_nets {round} {
    set def $::env(BUILD)/route_eco/round$round.def
    set list $::env(BUILD)/route_eco/round$round.nets
    write_def $def
    exec env SPLIT_DEF=$def SPLIT_LIST=$list openroad -no_splash -exit flow/split_nets.tcl \
        > $::env(BUILD)/route_eco/round$round.log 2>@1
    set names [split [string trim [read [open $list]]] \n]
    lmap name $names { $::block findNet $name }
}

set out [open $::env(BUILD)/reports/route_eco.rpt w]
set round 0
set nets [split_nets $round]
while {[llength $nets]} {
    puts $out "round $round: [llength $nets] split nets, routed again: [lmap net $nets { $net getName }]"
    if {[incr round] > 3} {
        close $out
        error "nets still split after three rounds: [lmap net $nets { $net getName }]"
    }
    global_route -start_incremental
    foreach net $nets { odb::dbWire_destroy [$net getWire] }
    global_route -end_incremental
    detailed_route -output_drc $::env(BUILD)/reports/route_eco_drc.rpt \
        -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer [lindex [split $signal_layers -] 1]
    set nets [split_nets $round]
}
puts $out "round $round: no split net"
close $out
check_antennas

write_db $::env(BUILD)/14_route_eco.odb
