source flow/spares.tcl

spare_geometry $block
set row_map [spare_row_map $block]
set cells [spare_cluster_cells]

# a row's height is kept back from the radius for legalization
set reach [expr {($spare_radius - $row_height) * $dbu}]

# regions: the strips, the spine's open part, the spine between the table pairs and the pin
# channel inside each pair
set floorplan [floorplan_regions $block]
lassign [dict get $floorplan spine] spine_x0
set open_x0 [dict get $floorplan open_x0]
set table_boxes [lsort -integer -index 1 [lmap inst [dict values $tables] {
    set box [$inst getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]]
lassign $table_boxes south_outer south_inner north_inner north_outer
set regions [dict create \
    strip_a [dict get $floorplan strip_a] \
    strip_b [dict get $floorplan strip_b] \
    open_part [list $open_x0 $core_y0 $core_x1 $core_y1] \
    between_pairs [list $spine_x0 [lindex $south_inner 3] $open_x0 [lindex $north_inner 1]] \
    south_channel [list $spine_x0 [lindex $south_outer 3] $open_x0 [lindex $south_inner 1]] \
    north_channel [list $spine_x0 [lindex $north_inner 3] $open_x0 [lindex $north_outer 1]]]

# grid points: the fewest tiles over the rows inside each region whose half diagonal is within reach;
# a cluster in a pin channel takes a single row, since one across the channel's height took the
# room in front of the table's pins and set back the placement
set points {}
set shapes {}
dict for {name box} $regions {
    lassign $box x0 y0 x1 y1
    set extent {}
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMax] <= $x0 || [$row_box xMin] >= $x1 || [$row_box yMin] < $y0 || [$row_box yMax] > $y1} continue
        set clipped [list [expr {max($x0, [$row_box xMin])}] [expr {max($y0, [$row_box yMin])}] \
            [expr {min($x1, [$row_box xMax])}] [expr {min($y1, [$row_box yMax])}]]
        if {$extent eq ""} { set extent $clipped }
        set extent [list [expr {min([lindex $extent 0], [lindex $clipped 0])}] [expr {min([lindex $extent 1], [lindex $clipped 1])}] \
            [expr {max([lindex $extent 2], [lindex $clipped 2])}] [expr {max([lindex $extent 3], [lindex $clipped 3])}]]
    }
    if {$extent eq ""} { error "spare region $name holds no row" }
    lassign $extent x0 y0 x1 y1
    set best {}
    for {set columns 1} {$columns <= 100} {incr columns} {
        set half_x [expr {($x1 - $x0) / (2.0 * $columns)}]
        if {$half_x >= $reach} continue
        set rows [expr {max(1, int(ceil(($y1 - $y0) / (2.0 * sqrt($reach * $reach - $half_x * $half_x)))))}]
        if {$best eq "" || $rows * $columns < [lindex $best 0] * [lindex $best 1]} { set best [list $rows $columns] }
    }
    lassign $best rows columns
    dict set shapes $name "$rows x $columns"
    for {set i 0} {$i < $rows} {incr i} {
        for {set j 0} {$j < $columns} {incr j} {
            lappend points [list [expr {$x0 + ($x1 - $x0) * (2 * $j + 1) / (2.0 * $columns)}] \
                [expr {$y0 + ($y1 - $y0) * (2 * $i + 1) / (2.0 * $rows)}] \
                [expr {[string match *_channel $name] ? $spare_channel_rows : $spare_cluster_rows}]]
        }
    }
}

# each grid point onto the nearest legal place, numbered from the south-west
set obstacles [spare_obstacles $block]
set number 1
foreach point [lsort -real -index 1 [lsort -real -index 0 $points]] {
    lassign $point point_x point_y rows
    set width [lindex [spare_layout $cells $rows] 0]
    set spot [spare_spot $row_map $obstacles $point_x $point_y $width $rows [expr {$spare_radius * $dbu - $reach}]]
    if {$spot eq ""} {
        error [format "no place for spare cluster %d near %.2f, %.2f um" $number [expr {$point_x / $dbu}] [expr {$point_y / $dbu}]]
    }
    lassign $spot x y
    spare_cluster $block $number $x $y $rows grid
    lappend obstacles [list $x $y [expr {$x + $width}] [expr {$y + $rows * $spare_row_step}]]
    incr number
}
set clusters [expr {$number - 1}]

# worst row point, by halving the radius range
set low 0.0
set high [expr {$spare_radius * $dbu}]
set centers [dict values [spare_centers $block]]
while {$high - $low > 10} {
    set middle [expr {($low + $high) / 2}]
    if {[llength [spare_uncovered $block $centers $middle]]} { set low $middle } else { set high $middle }
}

set area 0.0
foreach cell $cells {
    set master [lindex $cell 2]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set report [open $::env(BUILD)/3_spares.rpt w]
puts $report "grid tiles: [join [lmap {name shape} $shapes { concat $name $shape }] {, }]"
puts $report "clusters on the grid $clusters"
puts $report [format "cluster %d cells, %.1f um2" [llength $cells] $area]
foreach {rows where} [list $spare_cluster_rows "" $spare_channel_rows ", in a pin channel"] {
    puts $report [format "  %.2f x %.2f um%s" [expr {[lindex [spare_layout $cells $rows] 0] / double($dbu)}] \
        [expr {$rows * $spare_row_step / double($dbu)}] $where]
}
puts $report [format "spare cells %d, %.0f um2, %.2f%% of the core" [expr {$clusters * [llength $cells]}] \
    [expr {$clusters * $area}] [expr {100.0 * $clusters * $area / $core_area}]]
puts $report [format "every row point within %.1f um of a cluster centre (reach %.1f um, radius %.1f um)" \
    [expr {$high / $dbu}] [expr {$reach / $dbu}] $spare_radius]
puts $report "cluster  centre x, y (um)"
dict for {cluster center} [spare_centers $block] {
    puts $report [format "%7d  %8.2f %8.2f" $cluster [expr {[lindex $center 0] / $dbu}] [expr {[lindex $center 1] / $dbu}]]
}
close $report
