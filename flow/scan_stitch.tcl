source flow/libs.tcl
source flow/settings.tcl

read_kit_lefs
read_db $::env(BUILD)/7_place_gp.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pclk_net [[$block findBTerm pclk] getNet]

# scan flops by clock domain
set flops {clk {} pclk {}}
set by_name {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    set domain [expr {[[$inst findITerm CLK] getNet] eq $pclk_net ? "pclk" : "clk"}]
    dict lappend flops $domain $inst
    dict set by_name [string map {\\ {}} [$inst getName]] $inst
}

# every stage of a synchronizer but the last is always followed by the next one; the clk reset's
# capture flop sits in a generate block, one level below its stages
set follower {}
dict for {name inst} $by_name {
    if {[regexp {^(.*[./])(stage\[0\]|sync_stage1|gen_\w+\.capture)(\$.*)?$} $name -> prefix stage]} {
        switch -glob $stage {
            sync_stage1 { set next "sync_stage2" }
            gen_* { set next "stage\\\[0\\\]" }
            default { set next "stage\\\[1\\\]" }
        }
        set partner [lsearch -inline -regexp [dict keys $by_name] "^[string map {. \\. [ \\[ ] \\] $ \\$} $prefix]$next\(\\$.*\)?$"]
        if {$partner eq ""} { error "no next stage for $name" }
        dict set follower $inst [dict get $by_name $partner]
    }
}
if {[dict size $follower] == 0} { error "no synchronizer found" }
set followers [dict values $follower]

# serpentine order in bands across the die
proc serpentine {insts band} {
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set row [expr {$y / $band}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
    }
    lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }
}

proc chain_order {insts} {
    global follower followers dbu
    set order {}
    foreach inst [serpentine $insts [expr {60 * $dbu}]] {
        if {$inst in $followers} continue
        lappend order $inst
        while {[dict exists $follower $inst]} {
            set inst [dict get $follower $inst]
            lappend order $inst
        }
    }
    return $order
}

# balanced cuts that never separate a synchronizer's stages
proc split_chains {order count} {
    global follower
    set chains {}
    set start 0
    set total [llength $order]
    for {set k 1} {$k <= $count} {incr k} {
        set end [expr {$k == $count ? $total : ($k * $total) / $count}]
        while {$end < $total && [dict exists $follower [lindex $order [expr {$end - 1}]]]} { incr end }
        lappend chains [lrange $order $start [expr {$end - 1}]]
        set start $end
    }
    return $chains
}

proc net_of {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $iterm connect $net
    }
    return $net
}

proc stitch {chain index} {
    global block
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$index\]"]
        $scan_in connect $net
    }
    set position 0
    foreach inst $chain {
        [$inst findITerm SCD] connect $net
        set net [net_of [$inst findITerm Q] scan_chain_${index}_$position]
        incr position
    }

    # the RTL ties scan_out low, the tie cell goes with its net
    set old [$scan_out getNet]
    $scan_out disconnect
    if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
        set loads [lmap iterm [$old getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
        if {[llength $loads] == 0} {
            foreach iterm [$old getITerms] { odb::dbInst_destroy [$iterm getInst] }
            odb::dbNet_destroy $old
        }
    }
    $scan_out connect $net
}

set chains [split_chains [chain_order [dict get $flops clk]] $scan_chains_clk]
lappend chains [chain_order [dict get $flops pclk]]
set report [open $::env(BUILD)/8_scan_stitch.rpt w]
puts $report "synchronizer stages kept before their next stage: [dict size $follower]"
puts $report [format "%5s %6s %7s %10s  %s" chain clock flops length_um last]
set index 0
foreach chain $chains {
    if {[dict exists $follower [lindex $chain end]]} { error "chain $index ends on a synchronizer stage that feeds the next" }
    stitch $chain $index
    set length 0
    set previous ""
    foreach inst $chain {
        lassign [$inst getLocation] x y
        if {$previous ne ""} { set length [expr {$length + abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1])}] }
        set previous [list $x $y]
    }
    puts $report [format "%5d %6s %7d %10.0f  %s" $index [expr {$index < $scan_chains_clk ? "clk" : "pclk"}] \
        [llength $chain] [expr {$length / double($dbu)}] [[lindex $chain end] getName]]
    incr index
}
close $report

write_db $::env(BUILD)/8_scan_stitch.odb
write_def $::env(BUILD)/8_scan_stitch.def
