source checks/measure_common.tcl

read_routed

# utilization
set core_rect [$block getCoreArea]
set core [list [$core_rect xMin] [$core_rect yMin] [$core_rect xMax] [$core_rect yMax]]
set core_area [expr {[overlap $core $core] / $dbu / $dbu}]
set macro_area 0.0
set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] in $fill_cells} continue
    set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}
lassign [area_in_boxes [list $core]] rows
require $cells "standard cells"
note [format "utilization %.3f: %.0f um2 of cells (%d, fill left out) and %.0f um2 of macros over %.0f um2 of core" \
    [expr {($cell_area + $macro_area) / $core_area}] $cell_area $cells $macro_area $core_area]
note [format "standard-cell density %.1f%% of %.0f um2 of rows\n" [expr {100.0 * $cell_area / [lindex $rows 0]}] [lindex $rows 0]]

# density per region
set regions [layout_regions]
lassign [area_in_boxes [dict values $regions]] free used
note [format "density per region: cell area over row area, fill left out, spine from x = %.2f um" \
    [expr {[lindex [dict get $regions spine] 0] / double($dbu)}]]
foreach name [dict keys $regions] row_area $free cell_area $used {
    if {$row_area <= 0.0} { error "region $name has no rows" }
    note [format "  %-20s %6.1f%%  (%8.0f um2 of rows)" $name [expr {100.0 * $cell_area / $row_area}] $row_area]
}

# port registers
proc receivers {ports} {
    set cells [get_cells -of_objects [get_fanout -from [get_ports $ports] -endpoints_only -flat]]
    lmap cell $cells { expr {[get_property $cell is_sequential] ? $cell : [continue]} }
}
proc senders {ports} {
    set pins [get_fanin -to [get_ports $ports] -startpoints_only -flat]
    lmap pin $pins { expr {[get_property $pin is_register_clock] ? [get_cells -of_objects $pin] : [continue]} }
}
set port_groups {
    "west inputs"  {rs_valid* rs_row_end* rs_data*}              {}
    "rs_ready"     {}                                            {rs_ready*}
    "east outputs" {}                                            {slm_valid* slm_data* trig_strobe* trig_phase*}
    "north inputs" {enc_valid enc_count* enc_time[*]}            {}
    "enc_timebase" {}                                            {enc_timebase*}
    "APB"          {psel penable pwrite paddr* pwdata*}          {prdata* pready pslverr irq}
}
note "\nclock latency and skew at the port registers, late arrival (ns)"
note [format "  %-14s %5s %5s  %7s %7s %7s %7s" group flops corner min mean max skew]
foreach {name inputs outputs} $port_groups {
    set registers {}
    if {[llength $inputs]} { set registers [concat $registers [receivers $inputs]] }
    if {[llength $outputs]} { set registers [concat $registers [senders $outputs]] }
    set clock_pins [get_pins -of_objects [require $registers "registers of $name"] -filter "is_register_clock == true"]
    set clock_pins [require [lsort -unique $clock_pins] "clock pins of $name"]
    foreach scene {slow fast} {
        set values [lmap pin $clock_pins { latency $pin $scene }]
        set low [tcl::mathfunc::min {*}$values]
        set high [tcl::mathfunc::max {*}$values]
        note [format "  %-14s %5d %5s  %7.3f %7.3f %7.3f %7.3f" $name [llength $clock_pins] $scene \
            $low [mean $values] $high [expr {$high - $low}]]
    }
}

# SRAM clock offset against the mean arrival at the clk flops
set flops [require [flop_clock_pins clk] "clk flops"]
foreach scene {slow fast} {
    dict set register_mean $scene [mean [lmap pin $flops { latency $pin $scene }]]
}
note [format "\nclk flops %d, mean late arrival %.3f ns slow, %.3f ns fast" [llength $flops] \
    [dict get $register_mean slow] [dict get $register_mean fast]]
note "SRAM clock pins: latency and offset ahead of that mean (ns), planned $sram_offset_plan at the slow corner"
note [format "  %-36s %7s %7s %7s %7s" pin slow offset fast offset]
set offsets {}
foreach pin [require [sram_clock_pins] "SRAM clock pins"] {
    set row [list [get_full_name $pin]]
    foreach scene {slow fast} {
        set value [latency $pin $scene]
        lappend row $value [expr {[dict get $register_mean $scene] - $value}]
    }
    lappend offsets [lindex $row 2]
    note [format "  %-36s %7.3f %7.3f %7.3f %7.3f" {*}$row]
}
set low [tcl::mathfunc::min {*}$offsets]
set high [tcl::mathfunc::max {*}$offsets]
note ""
check {$low >= $sram_offset_min && $high <= $sram_offset_max} \
    [format "SRAM clock offset %.3f to %.3f ns at the slow corner (window %.2f to %.2f, planned %.2f)" \
        $low $high $sram_offset_min $sram_offset_max $sram_offset_plan]

finish
