source flow/libs.tcl

read_kit_lefs
read_def $::env(SPLIT_DEF)
set block [ord::get_db_block]

# the extraction as sign-off runs it, with its via resistances
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

proc root {id} {
    upvar parent parent
    while {[dict get $parent $id] != $id} { set id [dict get $parent $id] }
    return $id
}

# nets whose resistor network falls into more than one piece
set out [open $::env(SPLIT_LIST) w]
set count 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    set parent {}
    foreach node [$net getCapNodes] { dict set parent [$node getId] [$node getId] }
    foreach rseg [$net getRSegs] {
        set source [$rseg getSourceNode]
        set target [$rseg getTargetNode]
        if {$source == 0 || $target == 0} continue
        dict set parent [root $source] [root $target]
    }
    if {[llength [lsort -unique [lmap id [dict keys $parent] { root $id }]]] > 1} {
        puts $out [$net getName]
        incr count
    }
}
close $out
puts "split nets: $count"
