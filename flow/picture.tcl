source flow/libs.tcl
read_kit_lefs
read_def $::env(PICTURE_DEF)

# the grid hides the cells, and this session writes nothing back
set block [ord::get_db_block]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
    }
}

# the die as the area, since a session without a window has no view size
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
save_image -area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] -width 1500 $::env(PICTURE)
exit
