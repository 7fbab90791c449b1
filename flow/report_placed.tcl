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

# single-cycle loops: worst path from a register group back into it, so a carry
# from a low bit into a high bit of the same register counts
proc loop_slack {pattern} {
    set regs [get_cells -filter "is_sequential == true" $pattern]
    if {[llength $regs] == 0} { return "" }
    set path_end [find_timing_paths -from $regs -to $regs -path_delay max]
    if {[llength $path_end] == 0} { return "" }
    return [lindex $path_end 0]
}
puts $out "\nloop slack: slack, logic levels, start -> end"
set worst [loop_slack u_tracker.trk_pos*]
puts $out "tracker position   [describe $worst]"
foreach head {0 1 2 3} {
    set worst [loop_slack u_head$head.u_trigger.target*]
    puts $out "head $head reload      [describe $worst]"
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

# tracker position register to each head's arrival and phase position registers
proc centroid {cells} {
    set sx 0.0
    set sy 0.0
    foreach cell $cells {
        set box [[sta::sta_to_db_inst $cell] getBBox]
        set sx [expr {$sx + ([$box xMin] + [$box xMax]) / 2.0}]
        set sy [expr {$sy + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    list [expr {$sx / [llength $cells] / $::dbu}] [expr {$sy / [llength $cells] / $::dbu}]
}
set tracker [get_cells -filter "is_sequential == true" u_tracker.trk_pos*]
lassign [centroid $tracker] tx ty
puts $out [format "\ntracker position register (%d flops) at %.0f, %.0f um" [llength $tracker] $tx $ty]
puts $out "head  arrival registers  phase positions  (manhattan distance from the tracker's position register, um)"
foreach head {0 1 2 3} {
    set arrival [get_cells -filter "is_sequential == true" [list u_head$head.u_trigger.arrival_pos* u_head$head.u_trigger.arrival_step*]]
    set phase [get_cells -filter "is_sequential == true" u_head$head.u_trigger.phase_position*]
    lassign [centroid $arrival] ax ay
    lassign [centroid $phase] px py
    puts $out [format "%4d  %17.0f  %15.0f   (arrival at %.0f, %.0f, phase positions at %.0f, %.0f um)" $head \
        [expr {abs($ax - $tx) + abs($ay - $ty)}] [expr {abs($px - $tx) + abs($py - $ty)}] $ax $ay $px $py]
}
close $out

report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {fanout cap slew} \
    > $::env(BUILD)/reports/placed_paths.rpt
