source flow/libs.tcl
source flow/settings.tcl

set ::clock_tree_built 1
set eco_build $::env(BUILD)
set ::env(BUILD) $::env(START_BUILD)
read_stage_scenes final
set ::env(BUILD) $eco_build
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir $eco_build/reports $eco_build/route_eco

# lookups
proc net_named {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} { error "no net $name" }
    return $net
}

proc inst_named {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { error "no instance $name" }
    return $inst
}

proc pin_of {inst_name pin} {
    set iterm [[inst_named $inst_name] findITerm $pin]
    if {$iterm eq "NULL"} { error "no pin $pin on $inst_name" }
    return $iterm
}

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    error "no output on [$inst getName]"
}

# wiring on Via4 and above, which the ECO must not touch
proc upper {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return 0 }
    set shape [odb::dbShape]
    set iterator [odb::dbWireShapeItr]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            if {[regexp {^(Via4|TopVia)} [[$shape getTechVia] getName]]} { return 1 }
        } elseif {[[$shape getTechLayer] getName] in {Metal5 TopMetal1 TopMetal2}} {
            return 1
        }
    }
    return 0
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# a spare is free while every input hangs on one of its cluster's tie cells and its output is open
proc tie_net {net} {
    if {$net eq "NULL"} { return 0 }
    set driver [$net getFirstOutput]
    expr {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]}
}

proc free_spare {inst} {
    set flop [string match *sdfrbpq* [[$inst getMaster] getName]]
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        set pin [[$iterm getMTerm] getName]
        if {$flop} {
            if {$pin eq "D" && ![tie_net [$iterm getNet]]} { return 0 }
        } elseif {[$iterm isOutputSignal]} {
            if {[$iterm getNet] ne "NULL"} { return 0 }
        } elseif {![tie_net [$iterm getNet]]} {
            return 0
        }
    }
    return 1
}

# spares whose pins the router could not reach cleanly in an earlier attempt
set avoid [expr {[info exists ::env(ECO_AVOID)] ? $::env(ECO_AVOID) : {}}]
set used {}
proc nearest_spare {kind target_name x y} {
    set best ""
    set best_distance 1e18
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {![regexp "^spare_\[0-9\]+_${kind}_\[0-9\]+$" $name] || [dict exists $::used $name] || $name in $::avoid
            || ![free_spare $inst]} continue
        lassign [centre $inst] sx sy
        set distance [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "no free spare $kind for $target_name" }
    dict set ::used [$best getName] [list $kind $target_name [expr {$best_distance / double($::dbu)}]]
    return $best
}

# spares and their tie nets keep dont_touch, which is lifted only while a pin is rewired; a net
# that loses a pin is routed again, and one that only gains a pin keeps its wiring
set touched {}
set lost {}
proc attach {iterm net} {
    set objects [list [$iterm getInst] $net]
    set old [$iterm getNet]
    if {$old ne "NULL"} { lappend objects $old }
    set held [lmap object $objects { $object isDoNotTouch }]
    foreach object $objects { $object setDoNotTouch 0 }
    if {$old ne "NULL"} {
        dict set ::touched [$old getName] $old
        dict set ::lost [$old getName] $old
        $iterm disconnect
    }
    $iterm connect $net
    dict set ::touched [$net getName] $net
    foreach object $objects flag $held { $object setDoNotTouch $flag }
}

proc new_net {name} {
    set net [odb::dbNet_create $::block $name]
    $net setSigType SIGNAL
    return $net
}

# targets in the derivative's netlist, which its synthesis gives the same names at every build:
# the CTRL write enable and its complement (from the inverter that repair puts on it), write data bit 8,
# the CTRL read select, the input of bit 8's read gate that takes the term of ID bit 8, and that
# term's tie-low input; the read select is taken at a CTRL read gate, on the first of repair's
# buffered copies that has no wiring above Metal4
set write_enable [net_named u_regfile._0877_]
set write_enable_n ""
foreach iterm [$write_enable getITerms] {
    if {![$iterm isOutputSignal] && [string match sg13g2_inv_* [[[$iterm getInst] getMaster] getName]]} {
        set write_enable_n [[output_of [$iterm getInst]] getNet]
        break
    }
}
if {$write_enable_n eq ""} { error "no inverter of the CTRL write enable" }
set write_data [[[inst_named {u_bridge.held_wdata\[8\]$_DFFE_PP_}] findITerm Q] getNet]
set read_select ""
foreach pin {{u_bridge._1369_ A1} {u_bridge._1397_ A1} {u_bridge._1427_ B2}} {
    set net [[pin_of {*}$pin] getNet]
    if {![upper $net]} {
        set read_select $net
        break
    }
}
if {$read_select eq ""} { error "every copy of the CTRL read select has wiring above Metal4" }
set read_gate_pin [pin_of u_bridge._1485_ A]
set revision_pin [pin_of u_bridge._1484_ B2]
set revision_high [[output_of [inst_named {u_regfile.u_revision.gen_bit\[0\].u_high}]] getNet]
# the input of each guard's hit path that the bypass is ORed into: the select-by-hit-count
# multiplexer of slot_complete is an a21o in heads 0, 1 and 3, whose B1 takes it, and is merged
# with the unreleased-row test into an o21ai in head 2, whose A1 takes it
set guard_inputs {
    0 u_head0.u_trigger.u_guard._35_ B1 sg13g2_a21o_*
    1 u_head1.u_trigger.u_guard._35_ B1 sg13g2_a21o_*
    2 u_head2.u_trigger.u_guard._53_ A1 sg13g2_o21ai_*
    3 u_head3.u_trigger.u_guard._042_ B1 sg13g2_a21o_*
}

# bypass register: a spare flop beside the register file, already on an ungated leaf and in a chain
lassign [centre [[$write_enable getFirstOutput] getInst]] x y
set flop [nearest_spare sdfrbpq u_regfile $x $y]
# its output already feeds the next flop of its chain
set bypass [[$flop findITerm Q] getNet]
dict set touched [$bypass getName] $bypass

# its reset from the register file's nearest reset leaf that has room, as the other CTRL bits
set reset_net ""
set best 1e18
foreach inst [$block getInsts] {
    if {![string match u_regfile.* [$inst getName]] || ![string match *sdfrbpq* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm RESET_B] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] >= 9 || [upper $net]} continue
    lassign [centre $inst] rx ry
    lassign [centre $flop] fx fy
    set distance [expr {abs($rx - $fx) + abs($ry - $fy)}]
    if {$distance < $best} {
        set best $distance
        set reset_net $net
    }
}
if {$reset_net eq ""} { error "no reset leaf of the register file with room" }
attach [$flop findITerm RESET_B] $reset_net

# write: D = write_enable ? wdata[8] : bypass, as three nand2, because the router reaches a
# spare mux2's output only across the next cell's output pin
lassign [centre $flop] x y
set load_gate [nearest_spare nand2 u_regfile $x $y]
set hold_gate [nearest_spare nand2 u_regfile $x $y]
set merge_gate [nearest_spare nand2 u_regfile $x $y]
set load_n [new_net u_regfile.guard_bypass_load_n]
set hold_n [new_net u_regfile.guard_bypass_hold_n]
set next [new_net u_regfile.guard_bypass_next]
attach [$load_gate findITerm A] $write_enable
attach [$load_gate findITerm B] $write_data
attach [$load_gate findITerm Y] $load_n
attach [$hold_gate findITerm A] $write_enable_n
attach [$hold_gate findITerm B] $bypass
attach [$hold_gate findITerm Y] $hold_n
attach [$merge_gate findITerm A] $load_n
attach [$merge_gate findITerm B] $hold_n
attach [$merge_gate findITerm Y] $next
attach [$flop findITerm D] $next

# read: bit 8's gate takes the inverted term, so its input becomes old & ~(bypass & select)
set read_inst [$read_gate_pin getInst]
lassign [centre $read_inst] x y
set nand [nearest_spare nand2 u_bridge $x $y]
set and [nearest_spare and2 u_bridge $x $y]
set read_term [new_net u_regfile.guard_bypass_read_n]
set read_in [new_net u_regfile.guard_bypass_read_bit]
set old_read [$read_gate_pin getNet]
attach [$nand findITerm A] $bypass
attach [$nand findITerm B] $read_select
attach [$nand findITerm Y] $read_term
attach [$and findITerm A] $old_read
attach [$and findITerm B] $read_term
attach [$and findITerm X] $read_in
attach $read_gate_pin $read_in

# Guards: the bypass is ORed into each hit path's slot-complete input by a spare or2, which leaves
# the term's own output net as it is. One spare buf_4 near the guards' middle drives the four.
set xs {}
set ys {}
foreach {head name pin master} $guard_inputs {
    set gate [inst_named $name]
    if {![string match $master [[$gate getMaster] getName]]} {
        error "$name is not the $master of head $head's guard"
    }
    lassign [centre $gate] x y
    lappend xs $x
    lappend ys $y
}
set driver [nearest_spare buf guards [expr {([tcl::mathop::+ {*}$xs]) / 4}] [expr {([tcl::mathop::+ {*}$ys]) / 4}]]
set bypass_guards [new_net u_regfile.guard_bypass_guards]
attach [$driver findITerm A] $bypass
attach [$driver findITerm X] $bypass_guards

foreach {head name pin master} $guard_inputs {
    set gate [inst_named $name]
    lassign [centre $gate] x y
    set or [nearest_spare or2 u_head$head.u_trigger.u_guard $x $y]
    set term [new_net u_head$head.u_trigger.u_guard.complete_or_bypass]
    attach [$or findITerm A] [[$gate findITerm $pin] getNet]
    attach [$or findITerm B] $bypass_guards
    attach [$or findITerm X] $term
    attach [$gate findITerm $pin] $term
}

# ID bit 8 from its tie-low to the tie-high beside it
attach $revision_pin $revision_high

# report of the cells used
set report [open $eco_build/reports/eco_cells.rpt w]
puts $report [format "%-28s %-8s %-28s %10s" instance kind target distance_um]
dict for {name entry} $used {
    lassign $entry kind target distance
    puts $report [format "%-28s %-8s %-28s %10.1f" $name $kind $target $distance]
}
puts $report "cells used: [dict size $used]"
puts $report "nets touched: [lsort [dict keys $touched]]"
close $report

# the edited netlist, into which the touched nets' new wiring is spliced
write_def $eco_build/route_eco/edited.def

# The router moves neighbouring wires to make way, Metal5 ones too. Every net with wiring on
# Via4 and above is held by a special copy of its wiring, which the router takes as fixed, and
# every other net keeps to Metal1 to Metal4 wherever the router moves it.
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
set held {}
set free {}
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {![upper $net]} {
        dict set free [$net getName] $net
        continue
    }
    if {[dict exists $touched [$net getName]]} { error "touched net [$net getName] has wiring above Metal4" }
    set swire [odb::dbSWire_create $net ROUTED]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            odb::dbSBox_create $swire [$shape getTechVia] $x $y NONE
        } else {
            odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    dict set held [$net getName] $net
}
puts "nets held by special copies: [dict size $held], nets kept to Metal1 to Metal4: [dict size $free]"
foreach name [dict keys $touched] {
    if {[dict exists $held $name]} { error "touched net $name is held" }
}

# wiring on Metal1 to Metal4 only, so that Metal5 and above keep the derivative's shapes
set_net_routing -layers Metal1-Metal4 [dict values $free]
set_routing_layers -signal Metal1-Metal4 -clock Metal1-Metal4
global_route -start_incremental
dict for {name net} $lost {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
detailed_route -output_drc $eco_build/reports/eco_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal4 \
    -first_nets [dict keys $touched]

# A violation left at a used spare's pins names the spare nearest it, which the next attempt
# passes over.
set report [read [open $eco_build/reports/eco_drc.rpt]]
set violations [regexp -all {violation type} $report]
puts "router violations left: $violations"
if {$violations} {
    set blamed {}
    foreach {all sources x0 y0 x1 y1} [regexp -all -inline {srcs: ([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $report] {
        set candidates {}
        foreach {all kind name} [regexp -all -inline {(net|inst|iterm):(\S+)} $sources] {
            if {$kind eq "net" && [dict exists $touched $name]} {
                foreach iterm [[dict get $touched $name] getITerms] { lappend candidates [[$iterm getInst] getName] }
            } else {
                lappend candidates [lindex [split $name /] 0]
            }
        }
        set best ""
        set best_distance 1e18
        foreach name [lsort -unique $candidates] {
            if {![dict exists $used $name]} continue
            lassign [centre [$block findInst $name]] cx cy
            set distance [expr {abs($cx - ($x0 + $x1) / 2.0 * $dbu) + abs($cy - ($y0 + $y1) / 2.0 * $dbu)}]
            if {$distance < $best_distance} {
                set best $name
                set best_distance $distance
            }
        }
        if {$best ne ""} { lappend blamed $best }
    }
    set file [open $eco_build/route_eco/avoid w]
    puts $file [lsort -unique [concat $avoid $blamed]]
    close $file
    error "the ECO's routing leaves $violations violations, at spares [lsort -unique $blamed] (see $eco_build/reports/eco_drc.rpt)"
}

# the held nets take the edited DEF's wiring at the splice, so their special copies are dropped
dict for {name net} $held {
    foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
    $net clearSpecial
}
set list [open $eco_build/route_eco/held.nets w]
puts $list [join [lsort [dict keys $held]] \n]
close $list
check_antennas
write_def $eco_build/route_eco/routed.def

# a touched net that sign-off's extractor would find split stops the stage
exec env SPLIT_DEF=$eco_build/route_eco/routed.def SPLIT_LIST=$eco_build/route_eco/split.nets \
    openroad -no_splash -exit flow/split_nets.tcl > $eco_build/route_eco/split.log 2>@1
set split [string trim [read [open $eco_build/route_eco/split.nets]]]
if {$split ne ""} { error "touched nets split for sign-off's extractor: $split" }
