source flow/libs.tcl
source flow/settings.tcl

read_stage 9_place_detail
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
set_dont_touch [get_cells -filter "ref_name == sg13g2_slgcp_1" *]
estimate_parasitics -placement

set block [ord::get_db_block]
set db [ord::get_db]

# a buffer at every port
# buffer_ports skips the ports that this mode holds by case analysis, so these get theirs by hand
buffer_ports -inputs -outputs -buffer_cell $port_buffer_cell
foreach port [get_ports -quiet {scan_en test_mode scan_in*}] {
    set name [string map {[ _ ] _} [get_full_name $port]]
    insert_buffer -buffer_cell $port_buffer_cell -net [get_nets -of_objects $port] \
        -buffer_name port_buffer_$name -net_name port_net_$name
}
detailed_placement

proc loads {net} {
    lmap iterm [$net getITerms] { expr {[$iterm getIoType] eq "INPUT" ? $iterm : [continue]} }
}
proc driver_buffer {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} { return "" }
    $driver getInst
}
proc center {iterms} {
    set x 0
    set y 0
    foreach iterm $iterms {
        set box [[$iterm getInst] getBBox]
        incr x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
}

# split along the longer side until each part holds one leaf
proc partition {iterms parts} {
    if {$parts == 1} { return [list $iterms] }
    set xs [lmap iterm $iterms { lindex [center [list $iterm]] 0 }]
    set ys [lmap iterm $iterms { lindex [center [list $iterm]] 1 }]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set keyed [lsort -integer -index 0 [lmap iterm $iterms { list [lindex [center [list $iterm]] $axis] $iterm }]]
    set first_parts [expr {$parts / 2}]
    set count [expr {round(double([llength $iterms]) * $first_parts / $parts)}]
    concat [partition [lmap pair [lrange $keyed 0 $count-1] { lindex $pair 1 }] $first_parts] \
        [partition [lmap pair [lrange $keyed $count end] { lindex $pair 1 }] [expr {$parts - $first_parts}]]
}

# rev B leaves
# the trigger generators and the register file get their leaves by hand, at most 6 flops each,
# so that rev B flops can join them under the fanout limit of 8
set regions {}
foreach pattern $revb_leaf_regions {
    foreach cell [get_cells -filter "is_sequential == true" $pattern] {
        regexp {^(u_head[0-9]\.u_trigger|u_regfile)\.} [get_full_name $cell] -> unit
        foreach pin [get_pins -of_objects $cell -filter "is_register_clock == true"] {
            set iterm [$block findITerm [get_full_name $pin]]
            dict lappend regions "$unit [[$iterm getNet] getName]" $iterm
        }
    }
}
set leaves 0
dict for {key iterms} $regions {
    set net [$block findNet [lindex $key 1]]
    foreach part [partition $iterms [expr {int(ceil([llength $iterms] / double($revb_leaf_sinks)))}]] {
        set leaf [odb::dbInst_create $block [$db findMaster $revb_leaf_cell] clkleaf_revb_$leaves]
        set leaf_net [odb::dbNet_create $block clknet_revb_$leaves]
        $leaf_net setSigType CLOCK
        [$leaf findITerm A] connect $net
        [$leaf findITerm X] connect $leaf_net
        foreach iterm $part {
            $iterm disconnect
            $iterm connect $leaf_net
        }
        $leaf setLocation {*}[center $part]
        $leaf setPlacementStatus PLACED
        incr leaves
    }
}
# kept whole, since the tree builder otherwise copies them and splits their flops further
set_dont_touch [get_cells clkleaf_revb_*]
global_connect
detailed_placement
estimate_parasitics -placement

# clk and pclk trees
clock_tree_synthesis -sink_clustering_size $leaf_sinks -max_skew $clock_max_skew
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement

# spare flops are held from here on, since the chains and the tree now hold them
if {$spare_clusters} {
    set_dont_touch [get_cells spare_*]
}

# SRAM clock offset, against the mean arrival at the flops
proc arrival {pin} { get_property $pin arrival_max_rise }
set registers [lmap pin [all_registers -clock clk -clock_pins] {
    expr {[string match sg13g2_*df* [get_property [get_cells -of_objects $pin] ref_name]] ? $pin : [continue]}
}]
set total 0.0
foreach pin $registers { set total [expr {$total + [arrival $pin]}] }
set mean [expr {$total / [llength $registers]}]
set target [expr {$mean - $sram_clock_offset}]

# pins of one macro move together, onto the leaf of its first clock pin where the tree split them
set groups {}
foreach pin [sram_clock_pins] {
    set iterm [$block findITerm [get_full_name $pin]]
    dict lappend groups [[$iterm getInst] getName] $iterm
}
proc group_arrival {iterms} {
    set worst -1e9
    foreach iterm $iterms { set worst [expr {max($worst, [arrival [get_pins [$iterm getName]]])}] }
    return $worst
}

# each macro gets a clock buffer of its own, fed from its leaf net or one of the five levels
# above, whichever comes closest to the target with the best size of buffer
# the buffer keeps the pin slew within the macro's limit where the feed is a long upper net
set own {}
set removed 0
dict for {key iterms} $groups {
    set leaf_net [[lindex $iterms 0] getNet]
    set levels [list [$leaf_net getName]]
    set level $leaf_net
    while {[llength $levels] < 6 && [set buffer [driver_buffer $level]] ne ""} {
        set level [[$buffer findITerm A] getNet]
        lappend levels [$level getName]
    }
    set name [string map {. _} [[[lindex $iterms 0] getInst] getName]]
    set extra [odb::dbInst_create $block [$db findMaster sg13g2_buf_4] clkbuf_sram_$name]
    set extra_net [odb::dbNet_create $block clknet_sram_$name]
    $extra_net setSigType CLOCK
    [$extra findITerm X] connect $extra_net
    [$extra findITerm A] connect $leaf_net
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $extra_net
    }
    $extra setLocation {*}[center $iterms]
    $extra setPlacementStatus PLACED
    dict set own $name [list $extra $levels]
}
global_connect
detailed_placement
estimate_parasitics -placement

# three passes, since each choice moves the arrivals on the nets it joins
foreach pass {1 2 3} {
    dict for {name entry} $own {
        lassign $entry extra levels
        set iterms [loads [[$extra findITerm X] getNet]]
        set best {1e9 "" ""}
        foreach level [lmap net $levels { expr {[set found [$block findNet $net]] eq "NULL" ? [continue] : $found} }] {
            [$extra findITerm A] disconnect
            # a feed above the leaf may not take its driver past the fanout limit
            if {[$level getName] ne [lindex $levels 0] && [llength [loads $level]] >= $leaf_sinks} continue
            [$extra findITerm A] connect $level
            foreach size {1 2 4 8} {
                $extra swapMaster [$db findMaster sg13g2_buf_$size]
                estimate_parasitics -placement
                set miss [expr {abs([group_arrival $iterms] - $target)}]
                if {$miss < [lindex $best 0]} { set best [list $miss $level $size] }
            }
        }
        lassign $best miss level size
        [$extra findITerm A] disconnect
        [$extra findITerm A] connect $level
        $extra swapMaster [$db findMaster sg13g2_buf_$size]
    }

    # leaves left without a load
    dict for {name entry} $own {
        foreach net_name [lindex $entry 1] {
            set net [$block findNet $net_name]
            if {$net eq "NULL"} continue
            set buffer [driver_buffer $net]
            if {$buffer ne "" && [llength [loads $net]] == 0} {
                odb::dbInst_destroy $buffer
                odb::dbNet_destroy $net
                incr removed
            }
        }
    }
    global_connect
    detailed_placement
    estimate_parasitics -placement
}

# report
set out [open $::env(BUILD)/10_cts.rpt w]
puts $out [format "clk registers %d, mean arrival %.3f ns (slow, late)" [llength $registers] $mean]
puts $out [format "SRAM clock target %.3f ns, offset %.2f ns" $target $sram_clock_offset]
foreach pin [sram_clock_pins] {
    puts $out [format "  %-40s %.3f ns, %+.3f from the mean" [get_full_name $pin] [arrival $pin] [expr {[arrival $pin] - $mean}]]
}
puts $out "leaf buffers left without a load and removed: $removed"
puts $out "rev B leaves by hand: $leaves"
puts $out "unit               leaves  largest fanout  free slots under 8"
foreach unit {u_head0.u_trigger u_head1.u_trigger u_head2.u_trigger u_head3.u_trigger u_regfile} {
    set nets {}
    foreach pin [get_pins -of_objects [get_cells -filter "is_sequential == true" $unit.*] -filter "is_register_clock == true"] {
        dict set nets [get_full_name [get_nets -of_objects $pin]] 1
    }
    set largest 0
    set free 0
    foreach net [dict keys $nets] {
        set fanout [llength [loads [$block findNet $net]]]
        set largest [expr {max($largest, $fanout)}]
        incr free [expr {max(0, $leaf_sinks - $fanout)}]
    }
    puts $out [format "%-18s %6d  %14d  %18d" $unit [dict size $nets] $largest $free]
}
close $out

write_db $::env(BUILD)/10_cts.odb
