# each head's row-complete registers to the centre of fire_q and since_fire, where detailed
# placement legalizes them; phase_q is left out, since it sits by the east edge's trigger ports
set block [ord::get_db_block]
foreach head {0 1 2 3} {
    set unit u_head$head.u_trigger
    set fire {}
    set row_complete {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match $unit.* $name] || ![[$inst getMaster] isSequential]} continue
        if {[string match $unit.fire_q* $name] || [string match $unit.since_fire* $name]} {
            lappend fire $inst
        } elseif {[string match $unit.slot_complete* $name]} {
            lappend row_complete $inst
        }
    }
    if {![llength $fire] || [llength $row_complete] != 4} {
        error "head $head: [llength $fire] fire registers and [llength $row_complete] row-complete registers"
    }

    set x 0
    set y 0
    foreach inst $fire {
        set box [$inst getBBox]
        incr x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set x [expr {$x / [llength $fire]}]
    set y [expr {$y / [llength $fire]}]

    foreach inst $row_complete {
        set box [$inst getBBox]
        $inst setLocation [expr {$x - ([$box xMax] - [$box xMin]) / 2}] [expr {$y - ([$box yMax] - [$box yMin]) / 2}]
    }
    puts "head $head: [llength $row_complete] row-complete registers to the centre of [llength $fire] fire registers"
}
