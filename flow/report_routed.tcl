source flow/libs.tcl
source flow/settings.tcl

set ::clock_tree_built 1
read_stage final {slow fast}
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(REPORT) w]
proc ns {value} { format "%8.3f" $value }

# summary
puts $out "routed timing, [file rootname [file tail $::env(SDC)]], extracted with the platform's rules, 5% derates"
foreach corner {slow fast} {
    puts $out "$corner corner"
    puts $out "  setup WNS [ns [worst_slack -max -corner $corner]] ns, TNS [ns [total_negative_slack -max -corner $corner]] ns"
    puts $out "  hold WNS  [ns [worst_slack -min -corner $corner]] ns, TNS [ns [total_negative_slack -min -corner $corner]] ns"
}

set cells 0
set fill 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[lsearch -exact $fill_cells $master] >= 0} {
        incr fill
    } elseif {![[$inst getMaster] isBlock]} {
        incr cells
    }
}
puts $out [format "cells %d without %d fill cells, cell area %.0f um2 with macros" $cells $fill [expr {[rsz::design_area] * 1e12}]]

# hold cells, by the endpoint at the end of their chain
proc chain_end {inst} {
    while {1} {
        set sinks [lmap iterm [[[$inst findITerm X] getNet] getITerms] { expr {[$iterm getIoType] eq "INPUT" ? $iterm : [continue]} }]
        set next [lsearch -inline -glob [lmap iterm $sinks { [$iterm getInst] getName }] hold*]
        if {$next eq ""} { return $sinks }
        set inst [[ord::get_db_block] findInst $next]
    }
}
set sram_hold 0
set other_hold 0
foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]]} continue
    if {[lsearch -exact [lmap iterm [chain_end $inst] { [[$iterm getInst] getMaster] isBlock }] 1] >= 0} {
        incr sram_hold
    } else {
        incr other_hold
    }
}
puts $out "hold cells: $sram_hold before SRAM inputs, $other_hold before flops and ports"

# worst paths
puts $out "\nworst setup paths: slack, start -> end"
foreach path_end [lrange [lsort -command {apply {{a b} { expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1} }}} \
        [find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1]] 0 9] {
    puts $out [format "%8.3f  %s -> %s" [get_property $path_end slack] \
        [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}
puts $out "\nworst hold paths: slack, start -> end"
foreach path_end [lrange [lsort -command {apply {{a b} { expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1} }}} \
        [find_timing_paths -path_delay min -group_path_count 10 -endpoint_path_count 1]] 0 9] {
    puts $out [format "%8.3f  %s -> %s" [get_property $path_end slack] \
        [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}

# single-cycle loops: worst path from a register group back into it, carries between bits included
proc loop_slack {pattern} {
    set regs [get_cells -filter "is_sequential == true" $pattern]
    set path_end [expr {[llength $regs] ? [find_timing_paths -from $regs -to $regs -path_delay max] : ""}]
    if {[llength $path_end] == 0} { return "        no single-cycle loop" }
    set worst [lindex $path_end 0]
    format "%8.3f  %s -> %s" [get_property $worst slack] [get_full_name [get_property $worst startpoint]] \
        [get_full_name [get_property $worst endpoint]]
}
puts $out "\nloop slack"
puts $out "tracker position  [loop_slack u_tracker.trk_pos*]"
foreach head {0 1 2 3} {
    puts $out "head $head reload     [loop_slack u_head$head.u_trigger.target*]"
}

# clock tree
proc arrival {pin} { get_property $pin arrival_max_rise }
set registers [lmap pin [all_registers -clock clk -clock_pins] {
    expr {[string match sg13g2_*df* [get_property [get_cells -of_objects $pin] ref_name]] ? $pin : [continue]}
}]
set arrivals [lmap pin $registers { arrival $pin }]
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
puts $out [format "\nclk flops %d, late arrival %.3f to %.3f ns, mean %.3f ns (slow)" [llength $registers] \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $mean]
foreach pin [sram_clock_pins] {
    puts $out [format "  %-40s %.3f ns, %+.3f from the mean" [get_full_name $pin] [arrival $pin] [expr {[arrival $pin] - $mean}]]
}
puts $out "\nrev B leaves: unit, leaves, largest fanout, free slots under 8"
foreach unit {u_head0.u_trigger u_head1.u_trigger u_head2.u_trigger u_head3.u_trigger u_regfile} {
    set nets {}
    foreach pin [get_pins -of_objects [get_cells -filter "is_sequential == true" $unit.*] -filter "is_register_clock == true"] {
        dict set nets [get_full_name [get_nets -of_objects $pin]] 1
    }
    set largest 0
    set free 0
    foreach net [dict keys $nets] {
        set fanout [llength [get_pins -of_objects [get_nets $net] -filter "direction == input"]]
        set largest [expr {max($largest, $fanout)}]
        incr free [expr {max(0, $leaf_sinks - $fanout)}]
    }
    puts $out [format "  %-18s %4d %4d %6d" $unit [dict size $nets] $largest $free]
}
close $out

# feed points for the IR check, where the chip's TopMetal2 straps cross the block's TopMetal1 straps
set points [open [file rootname $::env(REPORT)]_power_sources.toml w]
foreach net_name {VDD VSS} phase {0 1} {
    set xs {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [[$wire getTechLayer] getName] eq "TopMetal1"} {
                lappend xs [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}]
            }
        }
    }
    set xs [lsort -real -unique $xs]
    puts $points "sources.$net_name = \["
    set die [$block getDieArea]
    for {set y [expr {50.0 + 100.0 * $phase}]} {$y < [$die yMax] / double($dbu)} {set y [expr {$y + 200.0}]} {
        puts $points "    [join [lmap x $xs { format {["TopMetal1", %.2f, %.1f]} $x $y }] {, }],"
    }
    puts $points "\]"
}
close $points
