source flow/libs.tcl

set failures {}
proc fail {text} {
    lappend ::failures $text
    puts "FAIL $text"
}

# constraints that match nothing
set empty {}
foreach query {get_ports get_pins get_cells get_nets get_clocks} {
    rename $query ::original_$query
    proc $query {args} [string map [list QUERY $query] {
        set found [::original_QUERY {*}$args]
        if {[llength $found] == 0} { lappend ::empty "QUERY $args" }
        return $found
    }]
}
read_slow_libraries
read_db $::env(CHECK_DB)
read_sdc $::env(SDC)
foreach query {get_ports get_pins get_cells get_nets get_clocks} {
    rename $query {}
    rename ::original_$query $query
}
foreach item $empty { fail "constraint matches nothing: $item" }

# unconstrained endpoints
with_output_to_variable text { check_setup -verbose -unconstrained_endpoints }
if {[string length [string trim $text]]} { fail "unconstrained endpoints:\n$text" }

# macros inside the core, on the manufacturing grid, apart from each other
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED PLACED}} { fail "$name is not placed" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "$name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} { fail "$name is off the manufacturing grid" }
    foreach other $macros {
        if {$other eq $inst || [string compare [$other getName] $name] < 0} continue
        set obox [$other getBBox]
        if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
            fail "$name overlaps [$other getName]"
        }
    }
}

# supply pins
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [[$iterm getMTerm] getSigType]
        if {$kind ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $kind} {
            fail "[$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -floorplanning -net $net -error_file $::env(BUILD)/logs/ci_grid_$net.rpt} message]} {
        fail "supply net $net: $message"
    }
}

if {[llength $failures]} {
    puts "ci checks: [llength $failures] failures"
    exit 1
}
puts "ci checks: pass"
