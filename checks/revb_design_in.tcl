source checks/measure_common.tcl

read_routed

proc centroid {cells} {
    set points [lmap cell $cells { center [db_inst $cell] }]
    list [mean [lmap point $points { lindex $point 0 }]] [mean [lmap point $points { lindex $point 1 }]]
}

proc window {point} {
    lassign $point x y
    set half [expr {$::window_side / 2.0 * $::dbu}]
    list [expr {round($x * $::dbu - $half)}] [expr {round($y * $::dbu - $half)}] \
        [expr {round($x * $::dbu + $half)}] [expr {round($y * $::dbu + $half)}]
}

proc inside {point box} {
    lassign $point x y
    expr {$x * $::dbu >= [lindex $box 0] && $x * $::dbu <= [lindex $box 2] &&
          $y * $::dbu >= [lindex $box 1] && $y * $::dbu <= [lindex $box 3]}
}

# leaf nets of a set of flops, with their sink counts and whether the leaf buffer is in a box
proc leaves {cells box} {
    set found {}
    foreach cell $cells {
        set net [[[db_inst $cell] findITerm CLK] getNet]
        if {$net eq "NULL" || [dict exists $found [$net getName]]} continue
        set sinks 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { incr sinks }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { error "clock net [$net getName] has no driver" }
        dict set found [$net getName] [list $sinks [inside [center [$driver getInst]] $box]]
    }
    return $found
}

proc free_slots {found {only_inside 0}} {
    set free 0
    dict for {net entry} $found {
        lassign $entry sinks in_box
        if {$only_inside && !$in_box} continue
        incr free [expr {max(0, $::leaf_sinks - $sinks)}]
    }
    return $free
}

# mean cell size, for the whitespace that rev B's cells need
set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getName] in $fill_cells} continue
    set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    incr cells
}
set mean_cell [expr {$cell_area / [require $cells "standard cells"]}]
set whitespace_need [expr {$revb_cells_per_window * $mean_cell * $whitespace_factor}]

# registers of each head
# the fire registers are those that the fire term loads: fire_q (strobe and formatter start),
# phase_q, since_fire, and the head's overrun flag in STATUS
foreach head {0 1 2 3} {
    set unit [require [sequential u_head$head.u_trigger.*] "trigger generator $head"]
    dict set compare $head [require [named $unit {\.(target\[|phase_position\[|armed\y)}] "head $head compare registers"]
    dict set fire_local $head [require [named $unit {\.(fire_q|phase_q|since_fire)\y}] "head $head fire registers"]
    dict set fire $head [concat [dict get $fire_local $head] \
        [require [sequential "u_regfile.status\[[expr {8 + $head}]\]*"] "head $head overrun flag"]]
    dict set row_complete $head [require [named $unit {\.slot_complete\[}] "head $head row-complete registers"]
    dict set trigger $head $unit
}
set fire_names [lsort -unique [lmap cell [concat {*}[dict values $fire]] {
    regsub {^u_head[0-9]\.} [regsub {(\[[0-9]+\])?\$.*$} [get_full_name $cell] {}] {u_headN.}
}]]
note "fire registers, by name from the netlist: [join [lmap name $fire_names { string map {u_regfile.status {u_regfile.status[8 + head]}} $name }] {, }]"
note "compare registers: target, phase_position and armed of each trigger generator\n"

# fire path reserve
note "fire path at the slow corner: slack (ns), logic levels, start -> end"
foreach head {0 1 2 3} {
    set worst [worst_path [dict get $compare $head] [dict get $fire $head]]
    if {$worst eq ""} {
        check {0} "head $head fire path: no path from the compare"
        continue
    }
    note [format "  head %d %8.3f %4d  %s -> %s" $head [slack_ns $worst] [levels $worst] [start_name $worst] [end_name $worst]]
    check {[slack_ns $worst] >= $fire_reserve} \
        [format "head %d fire path keeps its reserve: %.3f ns, at least %.2f" $head [slack_ns $worst] $fire_reserve]
}

# guard input, where the base holds the row-count difference in a register of its own
# the guard's logic does not exist yet, so its delay is taken from the settings
proc latest_arrival {pins} {
    tcl::mathfunc::max {*}[lmap pin $pins {
        max [number [get_property $pin arrival_max_rise] "arrival"] [number [get_property $pin arrival_max_fall] "arrival"]
    }]
}
proc earliest_required {pins} {
    tcl::mathfunc::min {*}[lmap pin $pins {
        min [expr {[number [get_property $pin slack_max_rise] "slack"] + [get_property $pin arrival_max_rise]}] \
            [expr {[number [get_property $pin slack_max_fall] "slack"] + [get_property $pin arrival_max_fall]}]
    }]
}
proc max {a b} { expr {max($a, $b)} }
proc min {a b} { expr {min($a, $b)} }
if {[info exists guard_registers]} {
    note [format "\nguard input at the slow corner: difference register to the fire registers, with %.2f ns of guard logic" $guard_delay]
    foreach head {0 1 2 3} {
        set from [require [named [dict get $trigger $head] $guard_registers] "head $head difference register"]
        set outputs [get_pins -of_objects $from -filter "direction == output"]
        set inputs [get_pins -of_objects [dict get $fire $head] -filter "direction == input && name == D"]
        set launch [latest_arrival $outputs]
        set required [earliest_required $inputs]
        set slack [expr {$required - $launch - $guard_delay}]
        note [format "  head %d  latest difference bit %.3f ns, earliest fire capture required %.3f ns" $head $launch $required]
        check {$slack >= $fire_reserve} [format "head %d guard input keeps the fire reserve: %.3f ns, at least %.2f" $head $slack $fire_reserve]
    }
} else {
    note "\nguard input: not timed, the base computes the row-count difference in logic (rev B's sign-off times the path)"
}

# row-complete registers beside the fire registers
note "\nrow-complete registers: manhattan distance to the nearest fire register of the head (um)"
foreach head {0 1 2 3} {
    set targets [lmap cell [dict get $fire_local $head] { center [db_inst $cell] }]
    set distances {}
    foreach cell [dict get $row_complete $head] {
        lassign [center [db_inst $cell]] x y
        lappend distances [tcl::mathfunc::min {*}[lmap point $targets {
            expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}
        }]]
    }
    lassign [centroid [dict get $row_complete $head]] x y
    note [format "  head %d  %s  (at %.0f, %.0f um)" $head [join [lmap value $distances { format %.0f $value }] {, }] $x $y]
    check {[tcl::mathfunc::max {*}$distances] <= $row_complete_distance} \
        [format "head %d row-complete registers within %.0f um: farthest %.0f um" $head $row_complete_distance [tcl::mathfunc::max {*}$distances]]
}

# underrun bits of STATUS
note "\nSTATUS underrun bits, reserved and read as 0 in the base"
foreach bit $status_underrun_bits {
    set flop [sequential "u_regfile.status\[$bit\]*"]
    if {![llength $flop]} {
        check {0} "STATUS\[$bit\]: no register"
        continue
    }
    set inst [db_inst $flop]
    set resets [expr {[$inst findITerm RESET_B] ne "NULL"}]
    set starts [get_fanin -to [get_pins -of_objects $flop -filter "direction == input && name == D"] -startpoints_only -flat]
    set holds [expr {[get_full_name [get_pins -of_objects $flop -filter "is_register_clock == true"]] in [lmap pin $starts { get_full_name $pin }]}]
    set sources {}
    foreach pin $starts {
        set name [get_full_name $pin]
        if {![regexp {^(u_regfile|u_bridge)\.} $name] && [get_property $pin is_register_clock]} { lappend sources $name }
    }
    set read_back [lmap pin [get_fanout -from [get_pins -of_objects $flop -filter "direction == output"] -endpoints_only -flat] {
        expr {[string match "u_bridge.ack_rdata\\\[$bit\\\]*" [get_full_name $pin]] ? $pin : [continue]}
    }]
    note [format "  %-32s %s, %d start points, set sources %d, read back %s" [get_full_name $flop] [[$inst getMaster] getName] \
        [llength $starts] [llength $sources] [expr {[llength $read_back] ? "on bit $bit" : "nowhere"}]]
    check {$resets && $holds && ![llength $sources] && [llength $read_back]} \
        "STATUS\[$bit\]: register resets to 0, holds itself, has no set source outside the register interface, reads back on bit $bit[expr {[llength $sources] ? " (set from [lindex $sources 0])" : ""}]"
}

# whitespace and clock-leaf slots
note [format "\nwhitespace in a %.0f um window: rows less placed cells, fill counted as free; need %d cells x %.1f um2 x %.1f = %.0f um2" \
    $window_side $revb_cells_per_window $mean_cell $whitespace_factor $whitespace_need]
note "clock leaves: free slots under $leaf_sinks, over the leaves of the unit's flops and over those whose buffer is in the window"
set places {}
set anchors {}
foreach head {0 1 2 3} {
    set anchor [concat [dict get $fire_local $head] [dict get $row_complete $head]]
    lappend places "head $head trigger generator" [centroid $anchor] [dict get $trigger $head] $revb_flops_per_head
    lappend anchors $anchor
}
set underrun [require [concat {*}[lmap bit $status_underrun_bits { sequential "u_regfile.status\[$bit\]*" }]] "underrun bits"]
lappend places "status register" [centroid $underrun] \
    [require [sequential u_regfile.status*] "status register"] $revb_flops_status
lappend anchors $underrun
set boxes [lmap {name point unit flops} $places { window $point }]
lassign [area_in_boxes $boxes] rows used

# a centroid between register groups on either side of a macro puts the window over the macro, so
# a window with rows on less than half its area is centred on the anchor register nearest the centroid
set window_area [expr {$window_side * $window_side}]
set index 0
foreach {name point unit flops} $places anchor $anchors row_area $rows {
    if {$row_area < 0.5 * $window_area} {
        lassign $point x y
        set nearest [lindex [lsort -real -index 0 [lmap cell $anchor {
            lassign [center [db_inst $cell]] cx cy
            list [expr {abs($cx - $x) + abs($cy - $y)}] $cx $cy
        }]] 0]
        set moved [lrange $nearest 1 2]
        note [format "%s: rows cover %.0f of %.0f um2 round the centroid (%.0f, %.0f), so the window is centred on the nearest anchor register (%.0f, %.0f)" \
            $name $row_area $window_area $x $y {*}$moved]
        lset places [expr {$index * 4 + 1}] $moved
        lset boxes $index [window $moved]
    }
    incr index
}
lassign [area_in_boxes $boxes] rows used
note [format "  %-26s %12s %8s %8s  %6s %9s %9s %6s" place "window at" rows free leaves "slots" "in window" "rev B"]
foreach {name point unit flops} $places box $boxes row_area $rows cell_area $used {
    set free [expr {$row_area - $cell_area}]
    set found [leaves $unit $box]
    set slots [free_slots $found]
    set largest [tcl::mathfunc::max {*}[lmap entry [dict values $found] { lindex $entry 0 }]]
    note [format "  %-26s %5.0f, %5.0f %8.0f %8.0f  %6d %9d %9d %6d" $name {*}$point $row_area $free \
        [dict size $found] $slots [free_slots $found 1] $flops]
    check {$free >= $whitespace_need} [format "%s whitespace %.0f um2, at least %.0f" $name $free $whitespace_need]
    check {$slots >= $flops} [format "%s clock-leaf slots %d for %d rev B flops (largest leaf %d sinks)" $name $slots $flops $largest]
}

note ""
finish
