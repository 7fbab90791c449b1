source flow/libs.tcl
source flow/settings.tcl

read_kit_lefs
read_slow_libraries
read_verilog $::env(BUILD)/synth.v
link_design ete
read_sdc $::env(SDC)

# area of the scan-inserted netlist
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set twin [dict create {*}$scan_twins]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[dict exists $twin [$master getName]]} {
        set master [$db findMaster [dict get $twin [$master getName]]]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# 3:2 die, core inside a margin on the row and site grid
set margin_x [expr {ceil($core_margin / $site_width) * $site_width}]
set margin_y [expr {ceil($core_margin / $row_height) * $row_height}]
set core_target [expr {($cell_area + $macro_area) / $utilization}]
set a $aspect_ratio
set b [expr {-2.0 * ($margin_x + $a * $margin_y)}]
set c [expr {4.0 * $margin_x * $margin_y - $core_target}]
set die_height [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]
set core_width [expr {round(($a * $die_height - 2.0 * $margin_x) / $site_width) * $site_width}]
set core_height [expr {round(($die_height - 2.0 * $margin_y) / $row_height) * $row_height}]
puts [format "core at %.2f utilization: %.2f x %.2f um" $utilization $core_width $core_height]
if {[info exists frozen_core]} {
    lassign $frozen_core core_width core_height
}
set die_width [expr {$core_width + 2.0 * $margin_x}]
set die_height [expr {$core_height + 2.0 * $margin_y}]

# a fixed slot takes the largest core on the grid that keeps the margin on every side
if {[info exists slot]} {
    lassign $slot die_width die_height
    set core_width [expr {floor(($die_width - $margin_x - $core_margin) / $site_width) * $site_width}]
    set core_height [expr {floor(($die_height - $margin_y - $core_margin) / $row_height) * $row_height}]
}

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# tracks on the cell grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $site_width -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

set report [open $::env(BUILD)/2_floorplan.rpt w]
puts $report [format "cell area (scan)    %12.1f um2" $cell_area]
puts $report [format "macro area          %12.1f um2" $macro_area]
puts $report [format "core                %8.2f x %8.2f um" $core_width $core_height]
puts $report [format "die                 %8.2f x %8.2f um" $die_width $die_height]
puts $report [format "die aspect          %12.4f" [expr {$die_width / $die_height}]]
puts $report [format "utilization         %12.4f" [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]
close $report

write_db $::env(BUILD)/2_floorplan.odb
