source flow/libs.tcl
source flow/settings.tcl

set ::clock_tree_built 1
set fix_build $::env(BUILD)
set ::env(BUILD) $::env(START_BUILD)
read_stage_scenes final
set ::env(BUILD) $fix_build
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

# the patch reads input ports by their names, and the layout reads each port through its buffer
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [llength [$net getBTerms]] == 0} {
            continue
        }
        set buffered ""
        foreach load [$net getITerms] {
            if {[string match sg13g2_buf* [[[$load getInst] getMaster] getName]]} {
                set buffered [[[$load getInst] findITerm X] getNet]
            }
        }
        if {$buffered eq ""} {
            error "port [$net getName] has no buffer for [$inst getName]"
        }
        $iterm disconnect
        $iterm connect $buffered
        touch $buffered
        puts "port: [$inst getName] [[$iterm getMTerm] getName] reads [$net getName] through [$buffered getName]"
    }
}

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

proc distance {a b} {
    lassign [pin_centre [lindex [$a getITerms] 0]] ax ay
    lassign [pin_centre [lindex [$b getITerms] 0]] bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# clock: a leaf that already clocks a register read by the new one, with a slot under the
# fanout limit of 8, else the nearest leaf of the same clock root that has one
set max_leaf_sinks 8

proc sinks_of {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "CLK"} {
            incr count
        }
    }
    return $count
}

proc clock_root {net} {
    while {[llength [$net getBTerms]] == 0} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set input ""
        foreach iterm [[$driver getInst] getITerms] {
            if {[[$iterm getMTerm] getName] in {A CLK} && [$iterm getNet] ne "NULL"} {
                set input [$iterm getNet]
            }
        }
        if {$input eq ""} {
            return ""
        }
        set net $input
    }
    return [[lindex [$net getBTerms] 0] getName]
}

proc source_registers {register} {
    set found {}
    set seen [dict create]
    set stack [list [[$register findITerm D] getNet]]
    while {[llength $stack] > 0} {
        set net [lindex $stack end]
        set stack [lrange $stack 0 end-1]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        set inst [$driver getInst]
        if {[string match *dfrbpq* [[$inst getMaster] getName]]} {
            lappend found $inst
        } elseif {[lsearch -exact $::new_cells $inst] >= 0} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend stack [$iterm getNet]
                }
            }
        }
    }
    return $found
}

foreach register $new_registers {
    set sources [source_registers $register]
    if {[llength $sources] == 0} {
        error "no register feeds [$register getName]"
    }
    set root [clock_root [[[lindex $sources 0] findITerm CLK] getNet]]
    set best ""
    set best_distance 1e12
    foreach source $sources {
        set net [[$source findITerm CLK] getNet]
        if {[sinks_of $net] >= $max_leaf_sinks || [clock_root $net] ne $root} {
            continue
        }
        set d [distance $register [[$net getFirstOutput] getInst]]
        if {$d < $best_distance} {
            set best $net
            set best_distance $d
        }
    }
    if {$best eq ""} {
        foreach inst [$block getInsts] {
            if {![string match *dfrbpq* [[$inst getMaster] getName]] || [lsearch -exact $new_registers $inst] >= 0} {
                continue
            }
            set net [[$inst findITerm CLK] getNet]
            if {$net eq "NULL" || [sinks_of $net] >= $max_leaf_sinks || [clock_root $net] ne $root} {
                continue
            }
            set d [distance $register [[$net getFirstOutput] getInst]]
            if {$d < $best_distance} {
                set best $net
                set best_distance $d
            }
        }
    }
    if {$best eq ""} {
        error "no leaf of $root with a free slot for [$register getName]"
    }
    [$register findITerm CLK] connect $best
    touch $best
    puts [format "clock: %s joins %s of %s (%d sinks), %.1f um from its buffer" [$register getName] [$best getName] \
        $root [sinks_of $best] [expr {$best_distance / 1000.0}]]
}

# scan: into the chain of the registers that share the new register's clock root, after the
# nearest member that is not a synchronizer stage, whose output would take an extra load
proc scan_load {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SCD"} {
            return $iterm
        }
    }
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|dlygate|inv)} [$master getName]]} {
            set out [[[$iterm getInst] findITerm [expr {[string match sg13g2_inv* [$master getName]] ? "Y" : "X"}]] getNet]
            if {$out ne "NULL"} {
                set found [scan_load $out]
                if {$found ne ""} {
                    return $found
                }
            }
        }
    }
    return ""
}

proc scan_port {net} {
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            return [$bterm getName]
        }
    }
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|dlygate|inv)} [$master getName]]} {
            set out [[[$iterm getInst] findITerm [expr {[string match sg13g2_inv* [$master getName]] ? "Y" : "X"}]] getNet]
            if {$out ne "NULL"} {
                set port [scan_port $out]
                if {$port ne ""} {
                    return $port
                }
            }
        }
    }
    return ""
}

proc next_scan_pin {inst} {
    return [scan_load [[$inst findITerm Q] getNet]]
}

proc chain_of {inst} {
    set members {}
    while {$inst ne ""} {
        lappend members $inst
        set next [next_scan_pin $inst]
        if {$next eq ""} {
            break
        }
        set inst [$next getInst]
    }
    return [list [scan_port [[[lindex $members end] findITerm Q] getNet]] $members]
}

proc scan_driver {inst} {
    set net [[$inst findITerm SCD] getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set master [[$driver getInst] getMaster]
        if {[string match *sdfrbpq* [$master getName]]} {
            return [$driver getInst]
        }
        if {![regexp {^sg13g2_(buf|dlygate|inv)} [$master getName]]} {
            return ""
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return ""
}

foreach register $new_registers {
    set clock_net [[$register findITerm CLK] getNet]
    set member ""
    foreach iterm [$clock_net getITerms] {
        set inst [$iterm getInst]
        if {$inst ne $register && [string match *sdfrbpq* [[$inst getMaster] getName]]} {
            set member $inst
            break
        }
    }
    if {$member eq ""} {
        error "no scan register on [$clock_net getName]"
    }
    # from the chain's head, so that every member is seen
    set head $member
    while {[set previous [scan_driver $head]] ne ""} {
        set head $previous
    }
    lassign [chain_of $head] port members
    if {$port eq ""} {
        error "the chain through [$member getName] reaches no scan_out port"
    }
    set best ""
    set best_distance 1e12
    foreach inst $members {
        if {[string match *stage* [$inst getName]] || [next_scan_pin $inst] eq ""} {
            continue
        }
        set d [distance $register $inst]
        if {$d < $best_distance} {
            set best $inst
            set best_distance $d
        }
    }
    if {$best eq ""} {
        error "no member of the chain of $port to follow for [$register getName]"
    }
    set next [next_scan_pin $best]
    set q [$next getNet]
    [$register findITerm SCD] connect $q
    [$register findITerm SCE] connect [[$best findITerm SCE] getNet]
    $next disconnect
    $next connect [[$register findITerm Q] getNet]
    foreach net [list $q [[$register findITerm Q] getNet] [[$best findITerm SCE] getNet]] {
        touch $net
    }
    puts "scan: [$register getName] follows [$best getName] and precedes [[$next getInst] getName] in the chain of $port, now [expr {[llength $members] + 1}] registers"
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
unset_dont_touch [get_cells eco_bridge_*]
foreach name [lsort -unique $new_nets] {
    unset_dont_touch [get_nets -quiet [string map {\\ {}} $name]]
}
if {[info exists ::env(ECO_REPAIR_HOOK)]} {
    source $::env(ECO_REPAIR_HOOK)
}
# the new cells drive wires across the spine, so their slews are held under the limit
repair_design -slew_margin $eco_slew_margin -cap_margin 20
repair_timing -setup -setup_margin $eco_setup_margin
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
