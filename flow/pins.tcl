source flow/libs.tcl
source flow/settings.tcl

read_kit_lefs
read_db $::env(BUILD)/3_macros.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# strip halves and the open part of the spine
set regions [floorplan_regions $block]
set half [dict get $regions half]
set open_x0 [expr {[dict get $regions open_x0] + round($macro_halo * $dbu)}]
set open_x1 [$core xMax]

proc span {range} {
    format "%.2f-%.2f" [expr {[lindex $range 0] / double($::dbu)}] [expr {[lindex $range 1] / double($::dbu)}]
}

# port groups by name
set phase_width 0
foreach bterm [$block getBTerms] {
    if {[regexp {^trig_phase\[([0-9]+)\]$} [$bterm getName] -> bit]} {
        set phase_width [expr {max($phase_width, ($bit + 1) / 4)}]
    }
}
set groups {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[regexp {^rs_(valid|row_end|ready)\[([0-9])\]$} $name -> kind head]} {
        dict lappend groups west$head $name
    } elseif {[regexp {^rs_data\[([0-9]+)\]$} $name -> bit]} {
        dict lappend groups west[expr {$bit / 64}] $name
    } elseif {[regexp {^(slm_valid|trig_strobe)\[([0-9])\]$} $name -> kind head]} {
        dict lappend groups east$head $name
    } elseif {[regexp {^slm_data\[([0-9]+)\]$} $name -> bit]} {
        dict lappend groups east[expr {$bit / 64}] $name
    } elseif {[regexp {^trig_phase\[([0-9]+)\]$} $name -> bit]} {
        dict lappend groups east[expr {$bit / $phase_width}] $name
    } elseif {[string match enc_* $name]} {
        dict lappend groups north $name
    } else {
        dict lappend groups south $name
    }
}

foreach head {0 1 2 3} {
    set_io_pin_constraint -pin_names [dict get $groups west$head] -region left:[span [dict get $half $head]]
    set_io_pin_constraint -pin_names [dict get $groups east$head] -region right:[span [dict get $half $head]]
}
set_io_pin_constraint -pin_names [dict get $groups north] -region top:[span [list $open_x0 $open_x1]]
set_io_pin_constraint -pin_names [dict get $groups south] -region bottom:[span [list $open_x0 $open_x1]]

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 20 -min_distance 2 -min_distance_in_tracks

write_db $::env(BUILD)/4_pins.odb
