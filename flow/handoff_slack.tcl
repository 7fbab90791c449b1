source flow/handoff_libs.tcl
package require json

set mode $::env(MODE)
set corner $::env(CORNER)
set view $::env(VIEW)
set top $::env(TOP)
set handoff $::env(HANDOFF)
set sdc $::env(SDC)
set spef $handoff/${top}_$corner.spef
set ports_file $::env(WORK)/ports_${mode}_$corner.tsv
file mkdir $::env(WORK)
set out [open $::env(REPORT) w]
set faults 0
puts $out "$mode $corner, $view view"

proc fault {text} {
    puts $::out "  FAULT $text"
    incr ::faults
}

proc finish {} {
    puts $::out "  [expr {$::faults == 0 ? "PASS" : $::faults == 1 ? "FAIL, 1 fault" : "FAIL, $::faults faults"}]"
    close $::out
    set source [open $::env(REPORT)]
    puts [read $source]
    close $source
    exit [expr {$::faults > 0}]
}

# port names with the bits of each bus counted
proc port_list {names} {
    set buses {}
    set words {}
    foreach name [lsort -dictionary $names] {
        if {[regexp {^(.*)\[\d+\]$} $name -> base]} {
            dict incr buses $base
        } else {
            lappend words $name
        }
    }
    dict for {base bits} $buses {
        lappend words "$base ($bits bits)"
    }
    join $words {, }
}

proc ns {value} { format %+.4f [expr {round($value * 1e4) / 1e4}] }

# a top that holds one instance of the block and its ports, so that the block's SDC applies to it unchanged
proc write_top {netlist file} {
    global top
    set source [open $netlist]
    set declarations {}
    set names {}
    foreach line [split [read $source] \n] {
        if {[regexp {^\s*(?:input|output|inout)\s+(?:\[\d+:\d+\]\s+)?(\S+);} $line -> name]} {
            lappend declarations [string trim $line]
            lappend names $name
        } elseif {[regexp {^\s*(wire|endmodule)} $line]} {
            break
        }
    }
    close $source
    set sink [open $file w]
    puts $sink "module handoff_top ([join $names {, }]);"
    puts $sink "  [join $declarations "\n  "]"
    puts $sink "  $top u_$top ([join [lmap name $names { string cat .$name ($name) }] {, }]);"
    puts $sink "endmodule"
    close $sink
}

# files read in a fresh session, where every warning or error of the reads counts against them
utl::teeStringBegin
set failed [catch {
    if {$view eq "netlist"} {
        set files [list $handoff/$top.v $sdc $spef]
        read_signoff_libraries $corner
        read_handoff_netlist $handoff/$top.v $top
        read_sdc $sdc
        read_spef $spef
    } else {
        set files [list $handoff/${top}_$corner.lib $handoff/$top.lef $sdc]
        read_liberty $platform/lib/sg13g2_stdcell_$corner.lib
        read_liberty $handoff/${top}_$corner.lib
        read_lef $platform/lef/sg13g2_tech.lef
        read_lef $platform/lef/sg13g2_stdcell.lef
        read_lef $handoff/$top.lef
        write_top $handoff/$top.v $::env(WORK)/handoff_top_$corner.v
        read_verilog $::env(WORK)/handoff_top_$corner.v
        link_design handoff_top
        read_sdc $sdc
    }
} message]
set messages [utl::teeStringEnd]
set complaints [lsearch -all -inline -regexp [split $messages \n] {WARNING|ERROR|Warning|Error}]
foreach line $complaints {
    fault "read: $line"
}
if {$failed} {
    fault "reading stopped at $message"
    finish
}
puts $out "  read [join [lmap file $files { file tail $file }] {, }] with [llength $complaints] warnings"
set_signoff_analysis

# worst slack through each port that carries a path
set clock_ports [lsort -unique [lmap pin [concat {*}[lmap clock [all_clocks] { get_property $clock sources }]] { get_full_name $pin }]]
set ports {}
foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {$name in $clock_ports} continue
    set through [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    foreach side {max min} {
        set ends [lsort -real -index 0 [lmap end [find_timing_paths -path_delay $side $through $port -group_path_count 1] {
            list [get_property $end slack] [expr {[$end is_path_delay] ? "max_delay" : "check"}]
        }]]
        if {[llength $ends]} {
            dict set ports $name $side [lindex $ends 0]
        }
    }
}
puts $out "  [dict size $ports] ports carry a path"

if {$view eq "netlist"} {
    # the whole block against sign-off's own figures
    set source [open $::env(SIGNOFF_REPORT)]
    set figures [dict get [json::json2dict [read $source]] figures]
    close $source
    set tolerance $::env(TOLERANCE)
    foreach {side check} {max setup min hold} {
        set slack [worst_slack -$side]
        set key ${check}_slack_${mode}_${corner}_ns
        if {![dict exists $figures $key]} {
            fault "sign-off gives no $key"
            continue
        }
        set reference [dict get $figures $key]
        puts $out [format "  %-5s %s ns, sign-off %s ns, difference %s ns" $check [ns $slack] [ns $reference] [ns [expr {$slack - $reference}]]]
        if {abs($slack - $reference) > $tolerance} {
            fault "$check slack differs from sign-off's by more than $tolerance ns"
        }
    }
    set sink [open $ports_file w]
    dict for {name slacks} $ports {
        dict for {side slack} $slacks {
            puts $sink [join [list $name $side {*}$slack] \t]
        }
    }
    close $sink
} else {
    # each port against the block's netlist in the same mode and corner
    set tolerance $::env(VIEW_TOLERANCE)
    set flat {}
    set source [open $ports_file]
    foreach line [split [string trim [read $source]] \n] {
        lassign [split $line \t] name side slack kind
        dict set flat $side $name [list $slack $kind]
    }
    close $source
    foreach {side check} {max setup min hold} {
        set worst {0 {}}
        set missing {}
        set bounds {}
        dict for {name reference} [dict get $flat $side] {
            lassign $reference slack kind
            # the view folds the clock latency into every arc, which set_max_delay -ignore_clock_latency can't take out
            if {$kind eq "max_delay"} {
                lappend bounds $name
                continue
            }
            if {![dict exists $ports $name $side]} {
                lappend missing $name
                continue
            }
            set difference [expr {[lindex [dict get $ports $name $side] 0] - $slack}]
            if {abs($difference) > abs([lindex $worst 0])} {
                set worst [list $difference $name]
            }
        }
        lassign $worst difference name
        puts $out [format "  %-5s largest difference from the netlist %s ns at %s, over %d ports" $check [ns $difference] $name \
            [expr {[dict size [dict get $flat $side]] - [llength $bounds]}]]
        if {[llength $bounds]} {
            puts $out "        not compared, bound by set_max_delay: [port_list $bounds]"
        }
        if {abs($difference) > $tolerance} {
            fault "$check slack at $name differs from the netlist's by more than $tolerance ns"
        }
        foreach name $missing {
            fault "$check: no path through $name, which has one in the netlist"
        }
    }
}
finish
