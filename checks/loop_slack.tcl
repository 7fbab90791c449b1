source checks/measure_common.tcl

read_routed

proc describe {label path_end} {
    note [format "  %-30s %8.3f %4d  %s -> %s" $label [slack_ns $path_end] [levels $path_end] \
        [start_name $path_end] [end_name $path_end]]
}

# each flop to itself, the form the placed report measures
proc worst_self_loop {cells} {
    set worst ""
    foreach cell $cells {
        set path_end [worst_path $cell $cell]
        if {$path_end ne "" && ($worst eq "" || [slack_ns $path_end] < [slack_ns $worst])} { set worst $path_end }
    }
    return $worst
}

proc judge {label path_end {minimum ""}} {
    if {$minimum eq ""} { set minimum $::loop_slack_min }
    if {$path_end eq ""} {
        check {0} "$label: no path found"
        return
    }
    describe $label $path_end
    check {[slack_ns $path_end] >= $minimum} [format "%s: %.3f ns, at least %.3f" $label [slack_ns $path_end] $minimum]
}

note "loops at the slow corner: slack (ns), logic levels, start -> end"

# tracker update
set positions [require [sequential u_tracker.trk_pos*] "tracker position register"]
note "\ntracker, [llength $positions] position flops"
judge "position register to itself" [worst_path $positions $positions]
set worst [worst_self_loop $positions]
if {$worst ne ""} { describe "each flop to itself" $worst }

# compare, hit and reload of each head
foreach head {0 1 2 3} {
    set cells [require [sequential u_head$head.u_trigger.*] "trigger generator $head"]
    set targets [require [named $cells {\.target\[}] "head $head target register"]
    set reloaded [require [named $cells {\.target(_shift)?\[}] "head $head target registers"]
    set queue [require [named $cells {\.(queued_target|queued_shift|queue_count)\[}] "head $head queue registers"]
    set armed [require [named $cells {\.armed\y}] "head $head armed register"]
    note "\nhead $head, from the [llength $targets] target flops through the compare"
    describe "to target and shift" [require [worst_path $targets $reloaded] "head $head reload path"]
    describe "to queue" [require [worst_path $targets $queue] "head $head queue path"]
    describe "to armed" [require [worst_path $targets $armed] "head $head armed path"]
    judge "head $head compare, hit, reload" [worst_path $targets [concat $reloaded $queue $armed]]
    set worst [worst_self_loop $reloaded]
    if {$worst ne ""} { describe "each flop to itself" $worst }

    # fire: the registers that the fire term loads, from any register of the trigger generator
    set fired [require [named $cells {\.(fire_q|phase_q|since_fire)\y}] "head $head fire registers"]
    set flags [named [sequential u_regfile.status*] [format {status\\?\[(%d|%d)\\?\]} [expr {8 + $head}] [expr {16 + $head}]]]
    judge "head $head fire" [worst_path $cells [concat $fired $flags]]
    if {[info exists row_count_pattern]} {
        set counts [require [named $cells $row_count_pattern] "head $head row count registers"]
        judge "head $head fire from the row counts" [worst_path $counts [concat $fired $flags]]
    }
}

# SRAM reads into the registers, where the settings ask for them
if {[info exists sram_read_slack_min]} {
    set registers [all_registers -edge_triggered]
    foreach head {0 1 2 3} {
        set macros [get_cells -filter "ref_name =~ RM_IHPSG13_*" u_head$head.*]
        note "\nhead $head SRAM reads"
        foreach {label pattern} {"row-bank read" {\.u_bank_(lo|hi)\.} "table read" {\.u_table\.}} {
            set from [require [named $macros $pattern] "head $head $label macros"]
            judge "head $head $label" [worst_path $from $registers] $sram_read_slack_min
        }
    }
}

note ""
finish
