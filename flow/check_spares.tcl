source flow/libs.tcl
source $::env(CHECK_SETTINGS)
source flow/spares.tcl
if {!$spare_clusters} { error "spare clusters are off in $::env(CHECK_SETTINGS)" }

read_kit_lefs
read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0
proc check {condition text} {
    if {[uplevel 1 [list expr $condition]]} {
        puts "pass  $text"
    } else {
        puts "FAIL  $text"
        incr ::failures
    }
}
proc um {value} { expr {$value / double($::dbu)} }
proc detail {label items} {
    if {[llength $items]} { return " ([llength $items] $label: [lrange $items 0 4])" }
}

# spares by cluster, and the cells each cluster must hold
set clusters {}
set targets {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_([0-9]+)_([a-z0-9]+)_([0-9]+)$} [$inst getName] -> number kind index]} continue
    dict set clusters $number "$kind $index" $inst
    set property [odb::dbStringProperty_find $inst spare_target]
    dict lappend targets $number [expr {$property eq "NULL" ? "none" : [$property getValue]}]
}
set expected {}
foreach cell [spare_cluster_cells] {
    lassign $cell kind index master
    dict set expected "$kind $index" [$master getName]
}
set grid 0
set beside {}
set unmarked {}
dict for {number marks} $targets {
    set marks [lsort -unique $marks]
    if {$marks eq "grid"} {
        incr grid
    } elseif {[llength $marks] == 1 && $marks in $spare_targets} {
        dict lappend beside $marks $number
    } else {
        lappend unmarked $number
    }
}
check {$grid > 0 && [llength $unmarked] == 0 && [lsort [dict keys $beside]] eq [lsort $spare_targets] &&
       [llength [concat {*}[dict values $beside]]] == [llength $spare_targets]} \
    "clusters: $grid on the grid and one beside each of [llength $spare_targets] targets[detail {without a target} $unmarked]"

# count, kinds and masters
set short {}
set extra {}
set resized {}
set loose {}
set free {}
set flops {}
dict for {number cells} $clusters {
    dict for {key master_name} $expected {
        if {![dict exists $cells $key]} {
            lappend short "spare_${number}_[join $key _]"
            continue
        }
        set inst [dict get $cells $key]
        if {[[$inst getMaster] getName] ne $master_name} { lappend resized "[$inst getName] [[$inst getMaster] getName]" }
    }
    dict for {key inst} $cells {
        if {![dict exists $expected $key]} { lappend extra [$inst getName] }
        if {![$inst isFixed]} { lappend loose [$inst getName] }
        if {[$inst findITerm CLK] ne "NULL"} {
            lappend flops $inst
        } elseif {![$inst isDoNotTouch]} {
            lappend free [$inst getName]
        }
    }
}
set per_cluster [join [lmap {key master_name} $expected { expr {[lindex $key 1] == 1 ? $master_name : [continue]} }] {, }]
check {[llength $short] == 0 && [llength $extra] == 0} \
    "[dict size $expected] cells in each of [dict size $clusters] clusters[detail missing $short][detail {not of the mix} $extra]"
check {[llength $resized] == 0} "no spare resized, masters $per_cluster[detail changed $resized]"
check {[llength $loose] == 0} "every spare FIXED[detail {not FIXED} $loose]"
check {[llength $free] == 0} "spare gates and ties dont_touch[detail free $free]"

# ties: every tied input on a tie of its own cluster and level, within the fanout limit, outputs open
set untied {}
set crowded {}
set driven {}
dict for {number cells} $clusters {
    dict for {key inst} $cells {
        set kind [lindex $key 0]
        if {$kind in {tielo tiehi}} {
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal]} continue
                set net [$iterm getNet]
                set loads [expr {$net eq "NULL" ? 0 : [llength [$net getITerms]] - 1}]
                if {$loads == 0 || $loads > $spare_tie_fanout} { lappend crowded "[$inst getName] $loads" }
            }
            continue
        }
        dict for {level pins} [spare_tied_pins [$inst getMaster]] {
            set tie [expr {$level eq "low" ? "tielo" : "tiehi"}]
            foreach pin $pins {
                set net [[$inst findITerm $pin] getNet]
                set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
                if {$driver eq "NULL" || ![string match spare_${number}_${tie}_* [[$driver getInst] getName]]} {
                    lappend untied "[$inst getName]/$pin"
                }
            }
        }
        if {$inst in $flops} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
                lappend driven [$inst getName]
            }
        }
    }
}
check {[llength $untied] == 0 && [llength $crowded] == 0 && [llength $driven] == 0} \
    "inputs on the cluster's own ties, 1 to $spare_tie_fanout loads a tie, gate outputs open[detail untied $untied][detail {ties out of range} $crowded][detail {outputs in use} $driven]"

# coverage, sampled every 2 um along both edges of every row
set radius [expr {$spare_radius * $dbu}]
set centers [spare_centers $block]
set worst {0.0 0 0}
set step [expr {2 * $dbu}]
foreach row [$block getRows] {
    set box [$row getBBox]
    foreach y [list [$box yMin] [$box yMax]] {
        set near [lmap {number center} $centers {
            expr {abs([lindex $center 1] - $y) < 2 * $radius ? $center : [continue]}
        }]
        set xs {}
        for {set x [$box xMin]} {$x < [$box xMax]} {incr x $step} { lappend xs $x }
        lappend xs [$box xMax]
        foreach x $xs {
            set nearest 1e12
            foreach center $near {
                set distance [expr {hypot($x - [lindex $center 0], $y - [lindex $center 1])}]
                if {$distance < $nearest} { set nearest $distance }
            }
            if {$nearest > [lindex $worst 0]} { set worst [list $nearest $x $y] }
        }
    }
}
puts [format "worst row point %.1f um from a cluster centre, at %.2f, %.2f um" \
    [um [lindex $worst 0]] [um [lindex $worst 1]] [um [lindex $worst 2]]]
check {[lindex $worst 0] <= $radius} [format "coverage: every row point within %.1f um of a cluster centre" $spare_radius]

# clusters beside their targets, from the placed centre of the target's cells
foreach target $spare_targets {
    set cells [lmap inst [$block getInsts] { expr {[string match $target.* [$inst getName]] ? $inst : [continue]} }]
    set distance 1e12
    set number none
    if {[llength $cells] && [dict exists $beside $target]} {
        set number [lindex [dict get $beside $target] 0]
        lassign [dict get $centers $number] x y
        lassign [spare_target_center $cells] target_x target_y
        set distance [expr {hypot($x - $target_x, $y - $target_y)}]
    }
    check {$distance <= $spare_target_distance * $dbu} \
        [format "%s (%d cells) within %.1f um of cluster %s (%.1f um)" $target [llength $cells] $spare_target_distance $number [um $distance]]
}

# spare flops: clock from an ungated leaf, in a chain, and held once the tree is built
proc buffer_like {inst} {
    set inputs 0
    set outputs 0
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
        if {[$mterm getIoType] eq "INPUT"} { incr inputs } else { incr outputs }
    }
    expr {$inputs == 1 && $outputs == 1}
}
proc source_port {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![buffer_like [$driver getInst]]} { return "" }
        set net NULL
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm isInputSignal]} { set net [$iterm getNet] }
        }
    }
    return ""
}
proc scan_reader {net} {
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {$net eq "NULL"} continue
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { return 1 }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            if {[[$iterm getMTerm] getName] eq "SCD"} { return 1 }
            if {[buffer_like [$iterm getInst]]} {
                foreach out [[$iterm getInst] getITerms] {
                    if {[$out isOutputSignal]} { lappend queue [$out getNet] }
                }
            }
        }
    }
    return 0
}

set gated {}
set unchained {}
set held 0
foreach inst $flops {
    if {[source_port [[$inst findITerm CLK] getNet]] ne "clk"} { lappend gated [$inst getName] }
    set scan_in [[$inst findITerm SCD] getNet]
    if {$scan_in eq "NULL" || ([$scan_in getFirstOutput] eq "NULL" && [llength [$scan_in getBTerms]] == 0) ||
        [source_port [[$inst findITerm SCE] getNet]] ne "scan_en" || ![scan_reader [[$inst findITerm Q] getNet]]} {
        lappend unchained [$inst getName]
    }
    if {[$inst isDoNotTouch]} { incr held }
}
check {[llength $flops] > 0 && [llength $gated] == 0} \
    "[llength $flops] spare flops on ungated clk leaves[detail {gated or off clk} $gated]"
check {[llength $flops] > 0 && [llength $unchained] == 0} \
    "spare flops in scan chains, scan input driven, scan enable from scan_en, output read by a scan input or scan_out[detail {off a chain} $unchained]"
set clk_net [[$block findBTerm clk] getNet]
set sinks [lmap iterm [$clk_net getITerms] { expr {[string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]] ? $iterm : [continue]} }]
if {[llength $sinks]} {
    check {$held == 0} "spare flops free for the stitch and the tree ahead of the tree[expr {$held ? " ($held dont_touch)" : ""}]"
} else {
    check {$held == [llength $flops]} "spare flops dont_touch once the tree is built[expr {$held < [llength $flops] ? " ([expr {[llength $flops] - $held}] free)" : ""}]"
}

puts "spare check: $failures failures"
if {$failures} { exit 1 }
