source flow/libs.tcl
source flow/settings.tcl

read_stage 9_place_detail
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(BUILD)/reports/placed.rpt w]

proc levels {path_end} { expr {([llength [get_property $path_end points]] - 2) / 2} }
proc describe {path_end} {
    if {$path_end eq ""} { return "no single-cycle loop among these registers" }
    format "%8.3f  %3d  %s -> %s" [get_property $path_end slack] [levels $path_end] \
        [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]
}

# summary
puts $out "placed timing, slow corner, func mode, scan stitched, 5% derates"
puts $out [format "setup WNS  %8.3f ns" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $out [format "setup TNS  %8.3f ns" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $out [format "hold WNS   %8.3f ns (ideal clocks)" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $out [format "failing setup endpoints %d" [llength [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]]
puts $out [format "cell area  %10.0f um2 with macros, instances %d" [expr {[rsz::design_area] * 1e12}] [llength [$block getInsts]]]

# worst paths
puts $out "\nworst paths: slack, logic levels, start -> end"
set ends [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1]
set ends [lsort -command {apply {{a b} { expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1} }}} $ends]
foreach path_end [lrange $ends 0 19] {
    puts $out [describe $path_end]
}

# single-cycle loops, registers that read their own output
proc loop_slack {pattern} {
    set worst ""
    foreach reg [get_cells -filter "is_sequential == true" $pattern] {
        set path_end [find_timing_paths -from $reg -to $reg -path_delay max]
        if {[llength $path_end] && ($worst eq "" || [get_property $path_end slack] < [get_property $worst slack])} {
            set worst $path_end
        }
    }
    return $worst
}
puts $out "\nloop slack: slack, logic levels, start -> end"
set worst [loop_slack u_tracker.*pos*]
puts $out "tracker position   [describe $worst]"
set worst [loop_slack u_tracker.*]
puts $out "tracker, any loop  [describe $worst]"
foreach head {0 1 2 3} {
    set worst [loop_slack u_head$head.u_trigger.target*]
    puts $out "head $head reload      [describe $worst]"
    set worst [loop_slack u_head$head.u_trigger.phase_position*]
    puts $out "head $head phase pos.  [describe $worst]"
    set worst [loop_slack u_head$head.u_trigger.*]
    puts $out "head $head trigger     [describe $worst]"
}

# regions from the placed macros
set floorplan [floorplan_regions $block]
set spine [dict get $floorplan spine]
set regions [list "strip A" [dict get $floorplan strip_a] "strip B" [dict get $floorplan strip_b] "spine" $spine]
foreach head {0 1 2 3} {
    lassign [dict get $floorplan half $head] y0 y1
    lappend regions "head $head strip half" [list [lindex [dict get $floorplan strip_a] 0] $y0 [lindex $spine 0] $y1]
    lappend regions "head $head spine band" [list [lindex $spine 0] $y0 [lindex $spine 2] $y1]
}

proc overlap {a b} {
    set dx [expr {min([lindex $a 2], [lindex $b 2]) - max([lindex $a 0], [lindex $b 0])}]
    set dy [expr {min([lindex $a 3], [lindex $b 3]) - max([lindex $a 1], [lindex $b 1])}]
    expr {$dx > 0 && $dy > 0 ? double($dx) * $dy : 0.0}
}

set blocked {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
puts $out "\ndensity per region: cell area over free area (macros and keep-outs taken off)"
foreach {name box} $regions {
    set free [expr {double([lindex $box 2] - [lindex $box 0]) * ([lindex $box 3] - [lindex $box 1])}]
    foreach other $blocked { set free [expr {$free - [overlap $box $other]}] }
    set cells 0.0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set inst_box [$inst getBBox]
        set cells [expr {$cells + [overlap $box [list [$inst_box xMin] [$inst_box yMin] [$inst_box xMax] [$inst_box yMax]]]}]
    }
    puts $out [format "%-20s %6.1f%%  (%8.0f um2 free)" $name [expr {100.0 * $cells / $free}] [expr {$free / $dbu / $dbu}]]
}

# tracker broadcast to the phase positions
proc centroid {cells} {
    set sx 0.0
    set sy 0.0
    foreach cell $cells {
        set inst [sta::sta_to_db_inst $cell]
        set box [$inst getBBox]
        set sx [expr {$sx + ([$box xMin] + [$box xMax]) / 2.0}]
        set sy [expr {$sy + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    list [expr {$sx / [llength $cells]}] [expr {$sy / [llength $cells]}]
}
set tracker_outputs [get_pins -of_objects [get_cells -filter "is_sequential == true" u_tracker.*] -filter "direction == output"]
set reached [get_cells -of_objects [get_fanout -from $tracker_outputs -endpoints_only -flat]]
proc arrival {head} {
    lmap cell $::reached { expr {[string match u_head$head.u_trigger.* [get_full_name $cell]] ? $cell : [continue]} }
}
set broadcast {}
foreach start [get_fanin -to [get_pins -of_objects [arrival 0] -filter "direction == input"] -startpoints_only -only_cells] {
    if {[string match u_tracker.* [get_full_name $start]]} { lappend broadcast $start }
}
lassign [centroid $broadcast] tx ty
puts $out [format "\ntracker broadcast registers (%d) at %.0f, %.0f um" [llength $broadcast] [expr {$tx / $dbu}] [expr {$ty / $dbu}]]
puts $out "head  arrival registers  phase positions  (manhattan distance from the broadcast registers, um)"
foreach head {0 1 2 3} {
    set first [arrival $head]
    lassign [centroid $first] ax ay
    lassign [centroid [get_cells -filter "is_sequential == true" u_head$head.u_trigger.phase_position*]] px py
    puts $out [format "%4d  %17.0f  %15.0f   (arrival at %.0f, %.0f, phase positions at %.0f, %.0f um)" $head \
        [expr {(abs($ax - $tx) + abs($ay - $ty)) / $dbu}] [expr {(abs($px - $tx) + abs($py - $ty)) / $dbu}] \
        [expr {$ax / $dbu}] [expr {$ay / $dbu}] [expr {$px / $dbu}] [expr {$py / $dbu}]]
}
close $out

report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {fanout cap slew} \
    > $::env(BUILD)/reports/placed_paths.rpt
