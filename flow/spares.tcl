# row and site steps, and the site grid's origin at the core's west edge
proc spare_geometry {block} {
    set site [[lindex [$block getRows] 0] getSite]
    set ::spare_row_step [$site getHeight]
    set ::spare_site_step [$site getWidth]
    set ::spare_site_x0 [[$block getCoreArea] xMin]
}

proc spare_kind {master_name} {
    regsub {_[0-9]+$} [regsub {^[^_]+_} $master_name {}] {} kind
    return $kind
}

# tied pins by level: a flop's data low and its reset inactive, every gate input low
proc spare_tied_pins {master} {
    set flop [expr {"CLOCK" in [lmap mterm [$master getMTerms] { $mterm getSigType }]}]
    set tied {low {} high {}}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} continue
        set pin [$mterm getName]
        if {!$flop || $pin eq "D"} {
            dict lappend tied low $pin
        } elseif {$pin eq "RESET_B"} {
            dict lappend tied high $pin
        }
    }
    return $tied
}

# kind, index and master of every cell of a cluster, its own tie cells last
proc spare_cluster_cells {} {
    global spare_cells spare_tie_cells spare_tie_fanout
    set db [ord::get_db]
    set cells {}
    set loads {low 0 high 0}
    foreach {master_name count} $spare_cells {
        set master [$db findMaster $master_name]
        for {set index 1} {$index <= $count} {incr index} {
            lappend cells [list [spare_kind $master_name] $index $master]
        }
        dict for {level pins} [spare_tied_pins $master] {
            dict incr loads $level [expr {$count * [llength $pins]}]
        }
    }
    foreach level {low high} {
        set master_name [dict get $spare_tie_cells $level]
        set ties [expr {int(ceil([dict get $loads $level] / double($spare_tie_fanout)))}]
        for {set index 1} {$index <= $ties} {incr index} {
            lappend cells [list [spare_kind $master_name] $index [$db findMaster $master_name]]
        }
    }
    return $cells
}

# cells packed into the cluster's rows, widest first onto the shortest row
proc spare_layout {cells rows} {
    set lengths [lrepeat $rows 0]
    set slots {}
    set keyed [lmap cell $cells { list [[lindex $cell 2] getWidth] $cell }]
    foreach item [lsort -integer -decreasing -index 0 $keyed] {
        lassign $item width cell
        set row [lsearch -exact $lengths [tcl::mathfunc::min {*}$lengths]]
        lappend slots [list $cell $row [lindex $lengths $row]]
        lset lengths $row [expr {[lindex $lengths $row] + $width}]
    }
    list [tcl::mathfunc::max {*}$lengths] $slots
}

# rows by their y, each a list of {x0 x1 orientation}
proc spare_row_map {block} {
    set map {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict lappend map [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
    }
    return $map
}

# blockages, macros and every cell that no later stage moves
proc spare_obstacles {block} {
    set boxes {}
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} continue
        set box [$inst getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return $boxes
}

proc spare_intersect {intervals others} {
    set result {}
    foreach interval $intervals {
        lassign $interval a b
        foreach other $others {
            set low [expr {max($a, [lindex $other 0])}]
            set high [expr {min($b, [lindex $other 1])}]
            if {$low < $high} { lappend result [list $low $high] }
        }
    }
    return $result
}

proc spare_subtract {intervals a b} {
    set result {}
    foreach interval $intervals {
        lassign $interval low high
        if {$b <= $low || $a >= $high} {
            lappend result $interval
            continue
        }
        if {$a > $low} { lappend result [list $low $a] }
        if {$b < $high} { lappend result [list $b $high] }
    }
    return $result
}

# lower-left corner of the legal place nearest to a centre, within limit, or an empty list;
# the footprint spans whole rows and sites, clear of every obstacle
proc spare_spot {row_map obstacles center_x center_y width rows limit} {
    global spare_row_step spare_site_step spare_site_x0
    set height [expr {$rows * $spare_row_step}]
    set best {}
    foreach y [lsort -integer [dict keys $row_map]] {
        if {abs($y + $height / 2.0 - $center_y) > $limit} continue
        set free {{-1e12 1e12}}
        for {set k 0} {$k < $rows} {incr k} {
            set row_y [expr {$y + $k * $spare_row_step}]
            if {![dict exists $row_map $row_y]} {
                set free {}
                break
            }
            set free [spare_intersect $free [lmap row [dict get $row_map $row_y] { lrange $row 0 1 }]]
        }
        foreach box $obstacles {
            lassign $box x0 y0 x1 y1
            if {$y0 < $y + $height && $y < $y1} { set free [spare_subtract $free $x0 $x1] }
        }
        foreach interval $free {
            lassign $interval a b
            set a [expr {$spare_site_x0 + int(ceil(double($a - $spare_site_x0) / $spare_site_step)) * $spare_site_step}]
            set b [expr {$spare_site_x0 + int(floor(double($b - $spare_site_x0) / $spare_site_step)) * $spare_site_step}]
            if {$b - $a < $width} continue
            set x [expr {$spare_site_x0 + round(($center_x - $width / 2.0 - $spare_site_x0) / $spare_site_step) * $spare_site_step}]
            set x [expr {min(max($x, $a), $b - $width)}]
            set distance [expr {hypot($x + $width / 2.0 - $center_x, $y + $height / 2.0 - $center_y)}]
            if {$distance <= $limit && ($best eq "" || $distance < [lindex $best 0])} {
                set best [list $distance $x $y]
            }
        }
    }
    lrange $best 1 2
}

# a cluster of unconnected cells, FIXED at x, y: gate inputs on the cluster's own ties and gate
# outputs open; flops on the ungated clk net and the scan enable, their scan input left for the stitch
proc spare_cluster {block number x y rows target} {
    global spare_tie_fanout spare_row_step
    set row_map [spare_row_map $block]
    set clk [[$block findBTerm clk] getNet]
    set scan_en [[$block findBTerm scan_en] getNet]
    lassign [spare_layout [spare_cluster_cells] $rows] width slots
    set insts {}
    set loads {low {} high {}}
    set ties {low {} high {}}
    foreach slot $slots {
        lassign $slot cell row offset
        lassign $cell kind index master
        set inst [odb::dbInst_create $block $master spare_${number}_${kind}_$index]
        set row_y [expr {$y + $row * $spare_row_step}]
        foreach entry [dict get $row_map $row_y] {
            if {[lindex $entry 0] <= $x + $offset && $x + $offset < [lindex $entry 1]} { $inst setOrient [lindex $entry 2] }
        }
        $inst setLocation [expr {$x + $offset}] $row_y
        $inst setPlacementStatus FIRM
        odb::dbStringProperty_create $inst spare_target $target
        lappend insts $inst
        if {$kind in {tielo tiehi}} {
            dict lappend ties [expr {$kind eq "tielo" ? "low" : "high"}] [list $index $inst]
            continue
        }
        dict for {level pins} [spare_tied_pins $master] {
            foreach pin $pins { dict lappend loads $level [$inst findITerm $pin] }
        }
        if {[$inst findITerm CLK] ne "NULL"} {
            [$inst findITerm CLK] connect $clk
            [$inst findITerm SCE] connect $scan_en
        }
    }

    # loads shared evenly over the ties of each level
    foreach level {low high} {
        set tie_insts [lmap entry [lsort -integer -index 0 [dict get $ties $level]] { lindex $entry 1 }]
        set level_loads [dict get $loads $level]
        set count [llength $tie_insts]
        for {set k 0} {$k < $count} {incr k} {
            set tie [lindex $tie_insts $k]
            set net [odb::dbNet_create $block spare_${number}_${level}_[expr {$k + 1}]]
            foreach iterm [$tie getITerms] {
                if {[$iterm isOutputSignal]} { $iterm connect $net }
            }
            set first [expr {($k * [llength $level_loads]) / $count}]
            set last [expr {(($k + 1) * [llength $level_loads]) / $count - 1}]
            foreach iterm [lrange $level_loads $first $last] { $iterm connect $net }
            $net setDoNotTouch 1
        }
    }

    # gates and ties are held from here on, the flops once the tree and the chains hold them
    foreach inst $insts {
        if {[$inst findITerm CLK] eq "NULL"} { $inst setDoNotTouch 1 }
    }
    return $insts
}

# placed centre of a target, the median of its cells' centres in each axis, so that a few of its
# cells placed apart, across a macro row, do not pull the centre into the macro
proc spare_target_center {insts} {
    set xs {}
    set ys {}
    foreach inst $insts {
        set box [$inst getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0}]
    }
    set middle [expr {([llength $insts] - 1) / 2.0}]
    lmap values [list [lsort -real $xs] [lsort -real $ys]] {
        expr {([lindex $values [expr {int(floor($middle))}]] + [lindex $values [expr {int(ceil($middle))}]]) / 2.0}
    }
}

# centre of each cluster's cells, by cluster number
proc spare_centers {block} {
    set boxes {}
    foreach inst [$block getInsts] {
        if {![regexp {^spare_([0-9]+)_} [$inst getName] -> number]} continue
        set box [$inst getBBox]
        if {[dict exists $boxes $number]} {
            lassign [dict get $boxes $number] x0 y0 x1 y1
            dict set boxes $number [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
        } else {
            dict set boxes $number [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set centers {}
    foreach number [lsort -integer [dict keys $boxes]] {
        lassign [dict get $boxes $number] x0 y0 x1 y1
        dict set centers $number [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
    }
    return $centers
}

# parts of the rows farther than radius from every centre, each row judged at its far edge
proc spare_uncovered {block centers radius} {
    set parts {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        set y0 [$box yMin]
        set y1 [$box yMax]
        set gaps [list [list [$box xMin] [$box xMax]]]
        foreach center $centers {
            lassign $center x y
            set dy [expr {max(abs($y0 - $y), abs($y1 - $y))}]
            if {$dy >= $radius} continue
            set half [expr {sqrt($radius * $radius - $dy * $dy)}]
            set gaps [spare_subtract $gaps [expr {$x - $half}] [expr {$x + $half}]]
        }
        foreach gap $gaps {
            if {[lindex $gap 1] - [lindex $gap 0] > 1} { lappend parts [list [lindex $gap 0] $y0 [lindex $gap 1] $y1] }
        }
    }
    return $parts
}
