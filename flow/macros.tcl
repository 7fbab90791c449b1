source flow/libs.tcl
source flow/settings.tcl

read_kit_lefs
read_db $::env(BUILD)/2_floorplan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]

proc to_dbu {microns} { expr {round($microns * $::dbu)} }
proc on_grid {value step} { expr {int(ceil(double($value) / $step)) * $step} }

# macros by head and role
set banks {}
set tables {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {[regexp {^u_head([0-9])[./].*u_bank_(lo|hi)[./]u_macro$} $name -> head half]} {
        dict set banks $head $half $inst
    } elseif {[regexp {^u_head([0-9])[./].*u_table[./]u_macro$} $name -> head]} {
        dict set tables $head $inst
    } else {
        error "macro $name belongs to no head"
    }
}
if {[dict size $banks] != 4 || [dict size $tables] != 4} {
    error "expected four heads with two banks and a table each"
}

# setLocation moves the origin, which a mirrored macro does not have at its lower-left corner,
# so the box is shifted onto the target afterwards
proc place {inst x y orientation} {
    $inst setOrient $orientation
    $inst setLocation $x $y
    set box [$inst getBBox]
    $inst setLocation [expr {2 * $x - [$box xMin]}] [expr {2 * $y - [$box yMin]}]
    $inst setPlacementStatus FIRM
}

set bank_master [[dict get $banks 0 lo] getMaster]
set bank_width [$bank_master getWidth]
set bank_height [$bank_master getHeight]
set table_master [[dict get $tables 0] getMaster]
set table_width [$table_master getWidth]
set table_height [$table_master getHeight]
set site_step [to_dbu $site_width]
set grid_step 5

# row banks, rows 0 and 3 on the core edges and rows 1 and 2 back to back
set back_gap [to_dbu [expr {2 * $macro_halo}]]
set strip [expr {($core_y1 - $core_y0 - 4 * $bank_height - $back_gap) / 2}]
set strip [expr {$strip / $grid_step * $grid_step}]
set row_y [dict create \
    0 [expr {$core_y1 - $bank_height}] \
    1 [expr {$core_y1 - 2 * $bank_height - $strip}] \
    2 [expr {$core_y0 + $bank_height + $strip}] \
    3 $core_y0]
set hi_x [expr {$core_x0 + [on_grid [expr {$bank_width + [to_dbu $bank_gap]}] $site_step]}]
foreach head {0 1 2 3} {
    set orientation [dict get $bank_orientation $head]
    place [dict get $banks $head lo] $core_x0 [dict get $row_y $head] $orientation
    place [dict get $banks $head hi] $hi_x [dict get $row_y $head] $orientation
}

# offset tables along the west side of the spine, a pin channel inside each pair
set table_x [expr {$hi_x + [on_grid [expr {$bank_width + [to_dbu $table_gap]}] $site_step]}]
set channel [to_dbu $table_channel]
set table_y [dict create \
    0 [expr {$core_y1 - $table_height}] \
    1 [expr {$core_y1 - 2 * $table_height - $channel}] \
    2 [expr {$core_y0 + $table_height + $channel}] \
    3 $core_y0]
foreach head {0 1 2 3} {
    place [dict get $tables $head] $table_x [dict get $table_y $head] [dict get $table_orientation $head]
}

# keep-outs
set halo [to_dbu $macro_halo]
foreach inst [concat [dict values [dict get $banks 0]] [dict values [dict get $banks 1]] \
                     [dict values [dict get $banks 2]] [dict values [dict get $banks 3]] [dict values $tables]] {
    set box [$inst getBBox]
    odb::dbBlockage_create $block \
        [expr {max($core_x0, [$box xMin] - $halo)}] [expr {max($core_y0, [$box yMin] - $halo)}] \
        [expr {min($core_x1, [$box xMax] + $halo)}] [expr {min($core_y1, [$box yMax] + $halo)}]
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# spare clusters on a grid over the rows
if {$spare_clusters} {
    source flow/spare_grid.tcl
}

set report [open $::env(BUILD)/3_macros.rpt w]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
                 [lmap inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { set inst } else continue }]] {
    set box [$inst getBBox]
    puts $report [format "%-32s %-3s %9.3f %9.3f %9.3f %9.3f" [$inst getName] [$inst getOrient] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
puts $report [format "strip height %.3f um" [expr {$strip / double($dbu)}]]
puts $report [format "spine west edge %.3f um, open part from %.3f um" \
    [expr {($hi_x + $bank_width) / double($dbu)}] [expr {($table_x + $table_width) / double($dbu)}]]
close $report

write_db $::env(BUILD)/3_macros.odb
