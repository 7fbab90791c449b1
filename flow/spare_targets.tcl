source flow/spares.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
spare_geometry $block
set row_map [spare_row_map $block]
set obstacles [spare_obstacles $block]
set cluster_width [lindex [spare_layout [spare_cluster_cells] $spare_cluster_rows] 0]
set cluster_height [expr {$spare_cluster_rows * $spare_row_step}]
set number [expr {[tcl::mathfunc::max 0 {*}[dict keys [spare_centers $block]]] + 1}]

# one cluster at the placed centre of each target's cells, on the nearest legal place clear of the
# fixed cells; the placed cells under it are legalized around it by detailed placement
set report [open $::env(BUILD)/7_spares.rpt w]
puts $report "cluster  target                      cells  target centre x, y  cluster centre x, y  distance (um)"
foreach target $spare_targets {
    set cells [lmap inst [$block getInsts] { expr {[string match $target.* [$inst getName]] ? $inst : [continue]} }]
    if {[llength $cells] == 0} { error "no cell of spare target $target" }
    lassign [spare_target_center $cells] center_x center_y
    # searched well past the target distance, so that the spare check judges a centre that lies
    # in a macro rather than this stage stopping on it
    set spot [spare_spot $row_map $obstacles $center_x $center_y $cluster_width $spare_cluster_rows \
        [expr {4 * $spare_target_distance * $dbu}]]
    if {$spot eq ""} { error "no place for the spare cluster of $target" }
    lassign $spot x y
    spare_cluster $block $number $x $y $spare_cluster_rows $target
    lappend obstacles [list $x $y [expr {$x + $cluster_width}] [expr {$y + $cluster_height}]]
    set cluster_x [expr {$x + $cluster_width / 2.0}]
    set cluster_y [expr {$y + $cluster_height / 2.0}]
    puts $report [format "%7d  %-26s %6d  %8.2f %8.2f   %8.2f %8.2f   %8.2f" $number $target [llength $cells] \
        [expr {$center_x / $dbu}] [expr {$center_y / $dbu}] [expr {$cluster_x / $dbu}] [expr {$cluster_y / $dbu}] \
        [expr {hypot($cluster_x - $center_x, $cluster_y - $center_y) / $dbu}]]
    incr number
}
close $report
global_connect
