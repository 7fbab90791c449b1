source flow/libs.tcl
source flow/settings.tcl

# worst setup path of each path group that the grade's plan budgets, at the slow corner
# GROUP_STAGE names the database; from the tree on, clocks are propagated
set stage $::env(GROUP_STAGE)
if {$stage ni {9_place_detail 11_cts_repair 12_global_route final}} { error "no group report for stage $stage" }
if {$stage ne "9_place_detail"} { set ::clock_tree_built 1 }
read_stage $stage
set_routing_layers -signal $signal_layers -clock $clock_layers
# placement parasitics before routing, since the saved global route keeps no wires to estimate from
if {$stage eq "final"} {
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules -for_timing
} else {
    estimate_parasitics -placement
}

set out [open $::env(REPORT) w]
proc levels {path_end} { expr {([llength [get_property $path_end points]] - 2) / 2} }
proc line {name path_end} {
    if {$path_end eq ""} {
        puts $::out [format "%-34s %s" $name "no path"]
        return
    }
    puts $::out [format "%-34s %8.3f  %3d  %s -> %s" $name [get_property $path_end slack] [levels $path_end] \
        [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}
proc worst {args} {
    set found [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1 -sort_by_slack {*}$args]
    if {![llength $found]} { return "" }
    lindex $found 0
}
proc registers {pattern} { get_cells -quiet -filter "is_sequential == true" $pattern }
proc macro_inputs {pattern} { get_pins -quiet -filter "direction == input" $pattern }

puts $out "worst setup path by group, stage $stage, slow corner, func mode, [file tail $::env(SDC)]"
puts $out [format "%-34s %8s  %3s  %s" group slack lvl "start -> end"]
puts $out [format "%-34s %8.3f" "whole design" [sta::time_sta_ui [sta::worst_slack_cmd max]]]

# tracker
line "tracker error pipeline" [worst -from [registers u_tracker.*] -to [registers "u_tracker.error_* u_tracker.product_*"]]
line "tracker into correction" [worst -from [registers u_tracker.error_4*] -to [registers u_tracker.*]]
line "tracker position loop" [worst -from [registers u_tracker.trk_pos*] -to [registers u_tracker.trk_pos*]]
line "tracker travel and velocity" [worst -to [registers {u_tracker.travel* u_tracker.velocity*}]]

# heads
foreach head {0 1 2 3} {
    set unit u_head$head.u_trigger
    line "head $head reload loop" [worst -from [registers $unit.target*] -to [registers $unit.target*]]
    line "head $head compare and hit" [worst -from [registers "$unit.target* $unit.phase_position* $unit.armed*"] \
        -to [registers "$unit.hit_count* $unit.queue_count* $unit.armed*"]]
    line "head $head fire" [worst -from [registers "$unit.target* $unit.phase_position* $unit.armed*"] \
        -to [registers "$unit.fire_q* $unit.phase_q* $unit.since_fire* u_regfile.status\[[expr {8 + $head}]\]*"]]
    line "head $head row counts" [worst -from [registers "$unit.hit_count* $unit.release_count* $unit.unreleased*"]]
    line "head $head row counts into fire" [worst -from [registers "$unit.hit_count* $unit.release_count* $unit.unreleased*"] \
        -to [registers "$unit.fire_q* $unit.phase_q* $unit.since_fire* u_regfile.status\[[expr {8 + $head}]\]*"]]
    line "head $head row bank read" [worst -from [get_cells "u_head$head.u_bank_*.u_macro"]]
    line "head $head row bank inputs" [worst -to [macro_inputs "u_head$head.u_bank_*.u_macro/*"]]
    line "head $head offset table read" [worst -from [get_cells u_head$head.u_table.u_macro]]
    line "head $head offset table inputs" [worst -to [macro_inputs u_head$head.u_table.u_macro/*]]
}

# ports
line "west inputs" [worst -from [get_ports {rs_valid* rs_row_end* rs_data*}]]
line "rs_ready" [worst -to [get_ports rs_ready*]]
line "north inputs" [worst -from [get_ports {enc_valid enc_count* enc_time*}]]
line "east outputs" [worst -to [get_ports {slm_valid* slm_data* trig_strobe* trig_phase*}]]
line "enc_timebase" [worst -to [get_ports enc_timebase*]]
close $out
