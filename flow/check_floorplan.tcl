source flow/libs.tcl
source $::env(CHECK_SETTINGS)

read_kit_lefs
read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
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

# settings against the floorplan and scan targets
set bank_target {0 R0 1 MX 2 R0 3 MX}
lassign $utilization_limits used_min used_max
if {[dict exists $outline_target aspect]} {
    set aspect_target [dict get $outline_target aspect]
    set utilization_target [dict get $outline_target utilization]
    check {$utilization == $utilization_target} "settings: starting utilization $utilization (target $utilization_target)"
    check {$aspect_ratio == $aspect_target} "settings: aspect ratio $aspect_ratio (target $aspect_target, west to east)"
} else {
    lassign [dict get $outline_target slot] slot_width slot_height
    check {[info exists slot] && [lindex $slot 0] == $slot_width && [lindex $slot 1] == $slot_height} \
        "settings: die at the slot [expr {[info exists slot] ? $slot : "unset"}] (target $slot_width x $slot_height um)"
}
foreach head {0 1 2 3} {
    check {[dict get $bank_orientation $head] eq [dict get $bank_target $head]} \
        "settings: head $head row banks [dict get $bank_orientation $head] (target [dict get $bank_target $head])"
}
check {$scan_chains == 16 && $scan_chains_clk == 15} "settings: $scan_chains chains, $scan_chains_clk on clk (target 16 and 15)"
check {$signal_layers eq "Metal1-Metal5" && $clock_layers eq "Metal1-Metal5"} "settings: routing layers $signal_layers, clock $clock_layers (target Metal1-Metal5)"

# outline and utilization
set width [expr {[$die xMax] - [$die xMin]}]
set height [expr {[$die yMax] - [$die yMin]}]
if {[dict exists $outline_target aspect]} {
    check {abs(double($width) / $height - $aspect_target) < 0.005} [format "die %.2f x %.2f um, aspect %.4f" [um $width] [um $height] [expr {double($width) / $height}]]
} else {
    check {abs([um $width] - $slot_width) < 0.01 && abs([um $height] - $slot_height) < 0.01} \
        [format "die %.2f x %.2f um (slot %.2f x %.2f um)" [um $width] [um $height] $slot_width $slot_height]
    set margins [list [um [expr {[$core xMin] - [$die xMin]}]] [um [expr {[$core yMin] - [$die yMin]}]] \
        [um [expr {[$die xMax] - [$core xMax]}]] [um [expr {[$die yMax] - [$core yMax]}]]]
    check {[tcl::mathfunc::min {*}$margins] >= 10.0 && [lindex $margins 0] < 10.5 && [lindex $margins 1] < 11.5} \
        [format "core margins west %.2f south %.2f east %.2f north %.2f um" {*}$margins]
}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock]} { set macro_area [expr {$macro_area + $area}] } else { set cell_area [expr {$cell_area + $area}] }
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set used [expr {($cell_area + $macro_area) / $core_area}]
check {$used >= $used_min && $used <= $used_max} [format "utilization now %.3f (%.3f to %.3f)" $used $used_min $used_max]

# macros by head
set banks {}
set tables {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {[regexp {^u_head([0-9])[./].*u_bank_(lo|hi)[./]u_macro$} [$inst getName] -> head half]} {
        dict set banks $head $half $inst
    } elseif {[regexp {^u_head([0-9])[./].*u_table[./]u_macro$} [$inst getName] -> head]} {
        dict set tables $head $inst
    }
}
check {[dict size $banks] == 4 && [dict size $tables] == 4} "twelve macros found by head"

proc box {inst} { set b [$inst getBBox]; list [$b xMin] [$b yMin] [$b xMax] [$b yMax] }
foreach head {0 1 2 3} {
    set lo [dict get $banks $head lo]
    set hi [dict get $banks $head hi]
    set target [dict get $bank_target $head]
    check {[$lo getOrient] eq $target && [$hi getOrient] eq $target} "head $head row banks [$lo getOrient]/[$hi getOrient] (target $target)"
    lassign [box $lo] lx0 ly0 lx1 ly1
    lassign [box $hi] hx0 hy0 hx1 hy1
    check {$lx0 == [$core xMin] && $ly0 == $hy0 && abs([um [expr {$hx0 - $lx1}]] - 10.0) < 0.5} \
        [format "head %d lo at the west edge, hi %.2f um east of it" $head [um [expr {$hx0 - $lx1}]]]
    set row_of($head) [list $ly0 $ly1]
}
check {[lindex $row_of(0) 1] == [$core yMax]} "head 0 row at the north edge"
check {[lindex $row_of(3) 0] == [$core yMin]} "head 3 row at the south edge"
check {[lindex $row_of(0) 0] > [lindex $row_of(1) 1] && [lindex $row_of(1) 0] > [lindex $row_of(2) 1] && [lindex $row_of(2) 0] > [lindex $row_of(3) 1]} \
    "rows ordered head 0 to 3 from north to south"
set strip_a [expr {[lindex $row_of(0) 0] - [lindex $row_of(1) 1]}]
set strip_b [expr {[lindex $row_of(2) 0] - [lindex $row_of(3) 1]}]
check {abs($strip_a - $strip_b) <= 10} [format "strips A and B %.1f and %.1f um" [um $strip_a] [um $strip_b]]

set spine_x0 [lindex [box [dict get $banks 0 hi]] 2]
foreach head {0 1 2 3} {
    lassign [box [dict get $tables $head]] tx0 ty0 tx1 ty1
    set north [expr {$head < 2}]
    check {$tx0 > $spine_x0 && [um [expr {$tx0 - $spine_x0}]] < 20.0} "head $head table on the west side of the spine"
    check {$north ? $ty0 > ([$core yMin] + [$core yMax]) / 2 : $ty1 < ([$core yMin] + [$core yMax]) / 2} \
        "head $head table at the [expr {$north ? "north" : "south"}] end"
    check {[[dict get $tables $head] getOrient] eq [expr {$north ? "R0" : "MX"}]} \
        "head $head table [[dict get $tables $head] getOrient] (target [expr {$north ? "R0" : "MX"}])"
}

# keep-outs
set blockages [lmap b [$block getBlockages] { set bb [$b getBBox]; list [$bb xMin] [$bb yMin] [$bb xMax] [$bb yMax] }]
set halo [expr {round(5.0 * $dbu)}]
foreach inst [concat [dict values $tables] {*}[lmap h {0 1 2 3} { dict values [dict get $banks $h] }]] {
    lassign [box $inst] x0 y0 x1 y1
    set covered 0
    foreach b $blockages {
        lassign $b b0 b1 b2 b3
        if {$b0 <= max([$core xMin], $x0 - $halo) && $b1 <= max([$core yMin], $y0 - $halo) &&
            $b2 >= min([$core xMax], $x1 + $halo) && $b3 >= min([$core yMax], $y1 + $halo)} { set covered 1 }
    }
    check $covered "[$inst getName] has a 5 um keep-out"
}
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    lassign [box $inst] x0 y0 x1 y1
    foreach b $blockages {
        lassign $b b0 b1 b2 b3
        if {$x0 < $b2 && $b0 < $x1 && $y0 < $b3 && $b1 < $y1} { incr intruders; break }
    }
}
check {$intruders == 0} "no cell inside a keep-out ($intruders found)"

# pin sides by port group
set mid_a [expr {([lindex $row_of(1) 1] + [lindex $row_of(0) 0]) / 2}]
set mid_b [expr {([lindex $row_of(3) 1] + [lindex $row_of(2) 0]) / 2}]
set half [dict create 0 [list $mid_a [lindex $row_of(0) 0]] 1 [list [lindex $row_of(1) 1] $mid_a] \
                      2 [list $mid_b [lindex $row_of(2) 0]] 3 [list [lindex $row_of(3) 1] $mid_b]]
set open_x0 [lindex [box [dict get $tables 0]] 2]
set phase_width [expr {[llength [lsearch -all [lmap b [$block getBTerms] { $b getName }] trig_phase*]] / 4}]
set misplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set pins [$bterm getBPins]
    if {![llength $pins]} { lappend misplaced "$name unplaced"; continue }
    set b [[lindex $pins 0] getBBox]
    set x [expr {([$b xMin] + [$b xMax]) / 2}]
    set y [expr {([$b yMin] + [$b yMax]) / 2}]
    if {[regexp {^rs_(valid|row_end|ready)\[([0-9])\]$} $name -> - head] || ([regexp {^rs_data\[([0-9]+)\]$} $name -> bit] && [set head [expr {$bit / 64}]] >= 0)} {
        set ok [expr {[$b xMin] == [$die xMin] && $y >= [lindex [dict get $half $head] 0] && $y <= [lindex [dict get $half $head] 1]}]
    } elseif {[regexp {^(slm_valid|trig_strobe)\[([0-9])\]$} $name -> - head] || ([regexp {^slm_data\[([0-9]+)\]$} $name -> bit] && [set head [expr {$bit / 64}]] >= 0) ||
              ([regexp {^trig_phase\[([0-9]+)\]$} $name -> bit] && [set head [expr {$bit / $phase_width}]] >= 0)} {
        set ok [expr {[$b xMax] == [$die xMax] && $y >= [lindex [dict get $half $head] 0] && $y <= [lindex [dict get $half $head] 1]}]
    } elseif {[string match enc_* $name]} {
        set ok [expr {[$b yMax] == [$die yMax] && $x >= $open_x0}]
    } else {
        set ok [expr {[$b yMin] == [$die yMin] && $x >= $open_x0}]
    }
    if {!$ok} { lappend misplaced $name }
    foreach pin $pins {
        foreach pin_box [$pin getBoxes] {
            if {[[$pin_box getTechLayer] getName] ni {Metal2 Metal3 Metal4 Metal5}} { lappend misplaced "$name on [[$pin_box getTechLayer] getName]" }
        }
    }
}
check {[llength $misplaced] == 0} "pins on their edge and strip half or spine part ([llength $misplaced] misplaced: [lrange $misplaced 0 4])"

# nothing on TopMetal2
set top2 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [[$wire getTechLayer] getName] eq "TopMetal2"} { incr top2 }
        }
    }
}
check {$top2 == 0} "no shape on TopMetal2 ($top2 found)"

# scan chains traced from scan_in to scan_out, through repair buffers
proc buffer_like {inst} {
    set inputs 0
    set outputs 0
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
        if {[$mterm getIoType] eq "INPUT"} { incr inputs } else { incr outputs }
    }
    expr {$inputs == 1 && $outputs == 1}
}
proc reached {net} {
    set scan_inputs {}
    set ports {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach bterm [$net getBTerms] { lappend ports [$bterm getName] }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                lappend scan_inputs $inst
            } elseif {[buffer_like $inst]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
                }
            }
        }
    }
    list $scan_inputs $ports
}
set pclk_net [[$block findBTerm pclk] getNet]
set on_chain {}
set lengths {}
for {set index 0} {$index < 16} {incr index} {
    set bterm [$block findBTerm "scan_in\[$index\]"]
    set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    set count 0
    set domains {}
    set last ""
    set ports {}
    while {$net ne "NULL"} {
        lassign [reached $net] next ports
        if {[llength $next] != 1 || [dict exists $on_chain [lindex $next 0]]} break
        set next [lindex $next 0]
        dict set on_chain $next $index
        incr count
        dict set domains [expr {[[$next findITerm CLK] getNet] eq $pclk_net ? "pclk" : "clk"}] 1
        set last $next
        set net [[$next findITerm Q] getNet]
    }
    set want [expr {$index == 15 ? "pclk" : "clk"}]
    check {$count > 0 && "scan_out\[$index\]" in $ports && [dict keys $domains] eq $want} "chain $index: $count flops on [dict keys $domains], ends at scan_out\[$index\]"
    check {$last eq "" || ![regexp {(stage\\\[0\\\]|stage\[0\]|sync_stage1|gen_\w+\.capture)} [$last getName]]} "chain $index does not end on a synchronizer stage that feeds the next"
    if {$index < 15} { lappend lengths $count }
}
set scan_flops 0
foreach inst [$block getInsts] { if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} { incr scan_flops } }
check {[dict size $on_chain] == $scan_flops} "[dict size $on_chain] of $scan_flops scan flops on a chain"
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
check {$longest - $shortest <= 2} "clk chains balanced: $shortest to $longest flops"

puts "floorplan check: $failures failures"
if {$failures} { exit 1 }
