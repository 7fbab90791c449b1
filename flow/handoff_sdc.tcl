source flow/handoff_libs.tcl

set corner $::env(CORNER)
read_signoff_libraries $corner
read_handoff_netlist $::env(NETLIST) $::env(TOP)
read_spef $::env(SPEF)

# the committed constraints, read as sign-off reads them, so that the sign-off helper picks the same reference registers
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $::env(SPEF)
set_signoff_analysis

# the register that the helper chose for each clock, and its early and late clock arrival
set arrival {}
foreach key [array names ::clock_arrival::chosen] {
    regexp {^([^,]+),} $key -> clock
    if {[dict exists $arrival $clock]} {
        error "the helper chose two reference registers for $clock"
    }
    set pin $::clock_arrival::chosen($key)
    dict set arrival $clock [dict create pin [get_full_name $pin] \
        early [get_property $pin arrival_min_rise] late [get_property $pin arrival_max_rise]]
}

proc delay {value} { format %.4f $value }

# a constraint with its object variables written out
proc expand {text objects} {
    while {[regexp -indices {\$(\w+)} $text whole name]} {
        set name [string range $text {*}$name]
        if {![dict exists $objects $name]} {
            error "no objects for \$$name"
        }
        set text [string replace $text {*}$whole [dict get $objects $name]]
    }
    return $text
}

# the constraints again, with every budget counted from the clock port
set source [open $::env(SDC)]
set lines [split [string trimright [read $source]] \n]
close $source
set objects {}
set budgets {}
set written {}
set command ""
foreach line $lines {
    append command $line
    if {![info complete $command]} {
        append command \n
        continue
    }
    set text [string trim $command]
    set command ""

    if {$text eq "" || [string index $text 0] eq "#"} {
        lappend written $text
    } elseif {[regexp {^source\s} $text]} {
        continue
    } elseif {[regexp {^if \{\[info exists ::clock_tree_built\]} $text]} {
        lappend written [string trim [lindex $text 2]]
    } elseif {[regexp {^set (\w+) \[at_mean_arrival (\w+)\]$} $text -> name clock]} {
        if {![dict exists $arrival $clock]} {
            error "no reference register for $clock at $corner"
        }
        dict set budgets $name $clock
        set times [dict get $arrival $clock]
        lappend written "# $clock budgets count from the clock arrival at the register nearest the mean, [dict get $times pin]," \
            "# which is [delay [dict get $times late]] ns late and [delay [dict get $times early]] ns early at $corner"
    } elseif {[regexp {^set (\w+) (\[get_\w+ .*\])$} $text -> name value]} {
        dict set objects $name [regsub -all {\s+} $value { }]
    } elseif {[regexp {^(set_input_delay|set_output_delay) \{\*\}\$(\w+) -(max|min) ([-0-9.]+) (.*)$} $text -> \
                   command_name name side value rest]} {
        # the timer takes the late arrival at a reference pin for a maximum delay and the early one for a minimum,
        # for outputs too
        set shift [dict get $arrival [dict get $budgets $name] [expr {$side eq "max" ? "late" : "early"}]]
        set value [expr {$command_name eq "set_input_delay" ? $value + $shift : $value - $shift}]
        lappend written [expand "$command_name -clock [dict get $budgets $name] -$side [delay $value] $rest" $objects]
    } elseif {[regexp {\{\*\}|at_mean_arrival|mean_clock_arrival|::} $text]} {
        error "no plain form for: $text"
    } else {
        lappend written [expand $text $objects]
    }
}
set sink [open $::env(OUT) w]
puts $sink [string trim [regsub -all {\n{3,}} [join $written \n] \n\n]]
close $sink
