source flow/libs.tcl
source flow/settings.tcl

set ::clock_tree_built 1
set revb_build $::env(BUILD)
set ::env(BUILD) $::env(BASE_BUILD)
read_stage_scenes final
set ::env(BUILD) $revb_build
set block [ord::get_db_block]
set db [ord::get_db]

remove_fillers

# netlist edits from the patch
set new_cells {}
set new_registers {}
set touched_nets {}

proc net_named {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        error "no net $name"
    }
    return $net
}

proc touch {net} {
    dict set ::touched_nets [$net getName] $net
}

set edits [open $::env(ECO_EDITS)]
while {[gets $edits line] >= 0} {
    set kind [lindex $line 0]
    switch $kind {
        net {
            odb::dbNet_create $block [lindex $line 1]
        }
        inst {
            lassign $line kind name master_name
            set master [$db findMaster $master_name]
            if {$master eq "NULL"} {
                error "no master $master_name"
            }
            set inst [odb::dbInst_create $block $master $name]
            lappend new_cells $inst
            if {[string match *dfrbpq* $master_name]} {
                lappend new_registers $inst
            }
        }
        connect - reconnect {
            lassign $line kind name pin net_name
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                error "no instance $name"
            }
            if {[string index $net_name 0] eq "@"} {
                continue
            }
            set iterm [$inst findITerm $pin]
            if {[$iterm getNet] ne "NULL"} {
                touch [$iterm getNet]
                $iterm disconnect
            }
            set net [net_named $net_name]
            $iterm connect $net
            touch $net
        }
        remove {
            set inst [$block findInst [lindex $line 1]]
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] ne "NULL"} {
                    touch [$iterm getNet]
                }
            }
            odb::dbInst_destroy $inst
        }
        default {
            error "unknown edit $line"
        }
    }
}
close $edits
puts "patch: [llength $new_cells] cells added, [llength $new_registers] registers"

# nets that the removals left without a pin
dict for {name net} $touched_nets {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        dict unset touched_nets $name
    }
}

# a cell goes to the median of the pins that it connects to, new cells last, so that one far
# load does not pull it away from the rest
proc median {values} {
    set sorted [lsort -integer $values]
    return [lindex $sorted [expr {[llength $sorted] / 2}]]
}
proc pin_centre {iterm} {
    set inst [$iterm getInst]
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set placed [dict create]
for {set round 0} {$round < 4} {incr round} {
    foreach inst $new_cells {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
                continue
            }
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {$other_inst eq $inst} {
                    continue
                }
                if {[lsearch -exact $new_cells $other_inst] >= 0 && ![dict exists $placed [$other_inst getName]]} {
                    continue
                }
                lassign [pin_centre $other] x y
                lappend xs $x
                lappend ys $y
            }
        }
        if {[llength $xs] == 0} {
            continue
        }
        set x [median $xs]
        set y [median $ys]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        dict set placed [$inst getName] 1
    }
}

# clock: the nearest leaf of the same unit with a free slot under the fanout limit of 8
set max_leaf_sinks 8
set leaves [dict create]
foreach inst [$block getInsts] {
    if {![string match *dfrbpq* [[$inst getMaster] getName]]} {
        continue
    }
    set clock_pin [$inst findITerm CLK]
    set net [$clock_pin getNet]
    if {$net eq "NULL" || [lsearch -exact $new_registers $inst] >= 0} {
        continue
    }
    dict lappend leaves [$net getName] $inst
}

proc unit_of {name} {
    regsub {\.[^.]*$} $name {} unit
    regsub {\.u_guard$} $unit {} unit
    return $unit
}

proc distance {a b} {
    lassign [pin_centre [lindex [$a getITerms] 0]] ax ay
    lassign [pin_centre [lindex [$b getITerms] 0]] bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

foreach register $new_registers {
    set unit [unit_of [$register getName]]
    set best ""
    set best_distance 1e12
    dict for {net_name sinks} $leaves {
        if {[llength $sinks] >= $max_leaf_sinks} {
            continue
        }
        set same_unit 0
        foreach sink $sinks {
            if {[string first $unit [$sink getName]] == 0} {
                set same_unit 1
                break
            }
        }
        if {!$same_unit} {
            continue
        }
        set net [$block findNet $net_name]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        set d [distance $register [$driver getInst]]
        if {$d < $best_distance} {
            set best $net_name
            set best_distance $d
        }
    }
    if {$best eq ""} {
        error "no clock leaf with a free slot for [$register getName]"
    }
    [$register findITerm CLK] connect [$block findNet $best]
    dict lappend leaves $best $register
    touch [$block findNet $best]
    puts "clock: [$register getName] joins $best ([llength [dict get $leaves $best]] sinks), [expr {$best_distance / 1000.0}] um from its buffer"
}

# scan: after the nearest clk flop of the same unit that is not a synchronizer's first stage
foreach register $new_registers {
    set unit [unit_of [$register getName]]
    set best ""
    set best_distance 1e12
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[string first $unit $name] != 0 || [lsearch -exact $new_registers $inst] >= 0} {
            continue
        }
        if {![string match *sdfrbpq* [[$inst getMaster] getName]] || [string match *sync* $name] || [string match *stage* $name]} {
            continue
        }
        set q [[$inst findITerm Q] getNet]
        set next ""
        foreach iterm [$q getITerms] {
            if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SCD"} {
                set next $iterm
            }
        }
        if {$next eq ""} {
            continue
        }
        set d [distance $register $inst]
        if {$d < $best_distance} {
            set best [list $inst $next]
            set best_distance $d
        }
    }
    if {$best eq ""} {
        error "no scan flop to follow for [$register getName]"
    }
    lassign $best previous next
    set q [[$previous findITerm Q] getNet]
    [$register findITerm SCD] connect $q
    [$register findITerm SCE] connect [[$previous findITerm SCE] getNet]
    $next disconnect
    $next connect [[$register findITerm Q] getNet]
    foreach net [list $q [[$register findITerm Q] getNet] [[$previous findITerm SCE] getNet]] {
        touch $net
    }
    puts "scan: [$register getName] follows [$previous getName] and precedes [[$next getInst] getName]"
}

# the supplies of the new cells
global_connect

# legalize the new cells alone, every other cell held in place
proc legalize {cells} {
    set held {}
    foreach inst [$::block getInsts] {
        if {[lsearch -exact $cells $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus FIRM
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
}
legalize $new_cells

# incremental routing of the nets whose pins changed
set_routing_layers -signal $signal_layers -clock $clock_layers
proc route_touched {} {
    global_route -start_incremental
    dict for {name net} $::touched_nets {
        set net [$::block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $::env(BUILD)/reports/eco_route_drc.rpt \
        -bottom_routing_layer [lindex [split $::signal_layers -] 0] -top_routing_layer [lindex [split $::signal_layers -] 1] \
        -verbose 1
    set ::touched_nets [dict create]
}
route_touched

# repair of the new logic on extracted wires: sizes and buffers where it drives, every base cell
# and every net between base cells held
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_worst_slack -max
report_worst_slack -min
set base_names [dict create]
foreach inst [$block getInsts] {
    if {[lsearch -exact $new_cells $inst] < 0} {
        dict set base_names [$inst getName] 1
    }
}
set new_nets {}
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend new_nets [$net getName]
        }
    }
}
set_dont_touch [get_cells *]
set_dont_touch [get_nets *]
unset_dont_touch [get_cells eco_revb_*]
foreach name [lsort -unique $new_nets] {
    unset_dont_touch [get_nets -quiet [string map {\\ {}} $name]]
}
if {[info exists ::env(ECO_REPAIR_HOOK)]} {
    source $::env(ECO_REPAIR_HOOK)
}
# the new cells drive wires across the spine, so their slews are held under the limit
repair_design -slew_margin $eco_slew_margin -cap_margin 20
# The register read crossing runs through the base's high-slew decode nets, which sign-off's
# parasitics read about 0.3 ns slower than these, so the new cells on it are repaired against a
# tighter bound.
set_max_delay -ignore_clock_latency $eco_crossing_repair_bound -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay -ignore_clock_latency $eco_crossing_repair_bound -from [get_clocks pclk] -to [get_clocks clk]
# the budget of 200 cells binds, so setup is repaired by sizing the new cells alone: on the
# release's rev B the buffering pass spent 58 buffers on the last 0.03 ns of margin of one endpoint
repair_timing -setup -setup_margin $eco_setup_margin -skip_buffering
# buffers only where sizing left a path failing (the kit has one size of nand3 and o21ai)
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin $hold_margin
unset_dont_touch [get_cells *]
unset_dont_touch [get_nets *]
set repaired {}
foreach inst [$block getInsts] {
    if {![dict exists $base_names [$inst getName]]} {
        lappend repaired $inst
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
                touch [$iterm getNet]
            }
        }
    }
}
puts "repair: [expr {[llength $repaired] - [llength $new_cells]}] cells added"
global_connect
legalize $repaired
check_placement -verbose
foreach inst $repaired {
    puts [format "place: %s %s at %.2f %.2f" [$inst getName] [[$inst getMaster] getName] \
        [expr {[[$inst getBBox] xMin] / 1000.0}] [expr {[[$inst getBBox] yMin] / 1000.0}]]
}
route_touched
check_antennas

filler_placement $fill_cells
global_connect
check_placement -verbose

write_db $::env(BUILD)/final.odb
write_def $::env(BUILD)/final.def
write_verilog -remove_cells $fill_cells $::env(BUILD)/final.v
