source flow/libs.tcl
source flow/settings.tcl
source $::env(CHECK_SETTINGS)

set failures 0
file mkdir [file dirname $::env(REPORT)]
set out [open $::env(REPORT) w]

proc note {text} {
    puts $::out $text
    puts $text
}

proc check {condition text} {
    if {[uplevel 1 [list expr $condition]]} {
        note "pass  $text"
    } else {
        note "FAIL  $text"
        incr ::failures
    }
}

# a figure that did not come out as a number stops the check
proc number {value what} {
    if {![string is double -strict $value]} {
        error "$what: no number in \"$value\""
    }
    return $value
}

proc require {items what} {
    if {![llength $items]} { error "$what: nothing found" }
    return $items
}

proc finish {} {
    note [expr {$::failures ? "result: FAIL ($::failures)" : "result: pass"}]
    close $::out
    exit [expr {$::failures ? 1 : 0}]
}

# routed database at both corners, propagated clocks, extracted parasitics
proc read_routed {} {
    if {![file readable $::env(CHECK_DB)]} { error "no database at $::env(CHECK_DB)" }
    if {[info exists ::env(CHECK_PARASITICS)] && $::env(CHECK_PARASITICS) eq "placement"} {
        read_placed
        return
    }
    set ::clock_tree_built 1
    read_corner_libraries
    read_db $::env(CHECK_DB)
    read_sdc $::env(SDC)
    source $::platform/setRC.tcl
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules -for_timing
    set ::block [ord::get_db_block]
    set ::dbu [$::block getDbUnitsPerMicron]
    note "database $::env(CHECK_DB), [file rootname [file tail $::env(SDC)]] mode"
    note "parasitics extracted from the routed wires with the platform's rules, the same RC at both corners"
    note "propagated clocks, 5% derates, settings $::env(CHECK_SETTINGS)\n"
}

# placed database before the clock tree, ideal clocks, placement parasitics
proc read_placed {} {
    read_corner_libraries
    read_db $::env(CHECK_DB)
    read_sdc $::env(SDC)
    source $::platform/setRC.tcl
    estimate_parasitics -placement
    set ::block [ord::get_db_block]
    set ::dbu [$::block getDbUnitsPerMicron]
    note "database $::env(CHECK_DB), [file rootname [file tail $::env(SDC)]] mode"
    note "placement parasitics, ideal clocks, 5% derates, settings $::env(CHECK_SETTINGS)\n"
}

proc slack_ns {path_end} { number [get_property $path_end slack] "slack" }
proc levels {path_end} { expr {([llength [get_property $path_end points]] - 2) / 2} }
proc start_name {path_end} { get_full_name [get_property $path_end startpoint] }
proc end_name {path_end} { get_full_name [get_property $path_end endpoint] }

proc worst_path {from to} {
    set found [find_timing_paths -from $from -to $to -path_delay max -scenes slow \
        -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $found]} { return "" }
    lindex $found 0
}

proc named {cells pattern} {
    lmap cell $cells { expr {[regexp $pattern [get_full_name $cell]] ? $cell : [continue]} }
}

proc sequential {pattern} { get_cells -quiet -filter "is_sequential == true" $pattern }

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc db_inst {cell} { sta::sta_to_db_inst $cell }

# late clock arrival at a pin in one scene, which is its latency since the clocks rise at 0
proc latency {pin scene} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 5 $pin]
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising arrival at [get_full_name $pin] in scene $scene"
    }
    number $late "latency at [get_full_name $pin]"
}

proc flop_clock_pins {clock} {
    lmap pin [all_registers -clock $clock -clock_pins] {
        expr {[string match sg13g2_*df* [get_property [get_cells -of_objects $pin] ref_name]] ? $pin : [continue]}
    }
}

# strips, strip halves, spine and spine bands, as the placed report draws them
proc layout_regions {} {
    set floorplan [floorplan_regions $::block]
    set spine [dict get $floorplan spine]
    set spine_x0 [lindex $spine 0]
    set strip_a [dict get $floorplan strip_a]
    set strip_b [dict get $floorplan strip_b]
    set regions [list "strip A" $strip_a "strip B" $strip_b "spine" $spine]
    foreach head {0 1 2 3} {
        lassign [dict get $floorplan half $head] y0 y1
        lappend regions "head $head strip half" [list [lindex $strip_a 0] $y0 $spine_x0 $y1]
        lappend regions "head $head spine band" [list $spine_x0 $y0 [lindex $spine 2] $y1]
    }
    return $regions
}

proc overlap {a b} {
    set dx [expr {min([lindex $a 2], [lindex $b 2]) - max([lindex $a 0], [lindex $b 0])}]
    set dy [expr {min([lindex $a 3], [lindex $b 3]) - max([lindex $a 1], [lindex $b 1])}]
    expr {$dx > 0 && $dy > 0 ? double($dx) * $dy : 0.0}
}

proc box_of {object} {
    set box [$object getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# row area and the area of placed cells other than fill, per box, in um2
proc area_in_boxes {boxes} {
    set free [lrepeat [llength $boxes] 0.0]
    set used [lrepeat [llength $boxes] 0.0]
    foreach row [$::block getRows] {
        set row_box [box_of $row]
        set index 0
        foreach box $boxes {
            lset free $index [expr {[lindex $free $index] + [overlap $box $row_box]}]
            incr index
        }
    }
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getName] in $::fill_cells} continue
        set inst_box [box_of $inst]
        set index 0
        foreach box $boxes {
            lset used $index [expr {[lindex $used $index] + [overlap $box $inst_box]}]
            incr index
        }
    }
    set scale [expr {double($::dbu) * $::dbu}]
    list [lmap value $free { expr {$value / $scale} }] [lmap value $used { expr {$value / $scale} }]
}

proc mean {values} { expr {[tcl::mathop::+ {*}$values] / double([llength $values])} }
