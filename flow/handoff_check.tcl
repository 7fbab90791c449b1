source flow/libs.tcl

set top $::env(TOP)
set handoff $::env(HANDOFF)
set out [open $::env(REPORT) w]
set faults 0

proc compare {out name reference other} {
    set missing [lmap pin $reference { expr {$pin in $other ? [continue] : $pin} }]
    set extra [lmap pin $other { expr {$pin in $reference ? [continue] : $pin} }]
    puts $out [format "%-40s %4d pins, %d missing, %d extra %s %s" $name [llength $other] [llength $missing] [llength $extra] \
        [lrange $missing 0 9] [lrange $extra 0 9]]
    expr {[llength $missing] + [llength $extra]}
}

# the folder holds exactly the views that the build writes
set expected [lmap file $::env(FILES) { file tail $file }]
set present [lmap file [glob -nocomplain -directory $handoff *] { file tail $file }]
foreach file $expected {
    if {$file ni $present} {
        puts $out "missing view $file"
        incr faults
    }
}
foreach file $present {
    if {$file ni $expected} {
        puts $out "view $file is no longer written, remove it"
        incr faults
    }
}
puts $out "$handoff: [llength $present] views"

# netlist ports, bit by bit
set netlist {}
set source [open $handoff/$top.v]
foreach line [split [read $source] \n] {
    if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);} $line -> direction msb lsb name]} {
        if {$msb eq ""} {
            dict set netlist $name $direction
        } else {
            for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
                dict set netlist "$name\[$bit\]" $direction
            }
        }
    } elseif {[regexp {^\s*(wire|endmodule)} $line]} {
        break
    }
}
close $source
set reference [lsort [dict keys $netlist]]
puts $out "netlist $top.v: [llength $reference] ports"

# LEF abstract
read_lef $platform/lef/sg13g2_tech.lef
read_lef $handoff/$top.lef
set master [[ord::get_db] findMaster $top]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
puts $out [format "LEF %s: class %s, %.2f x %.2f um" $top [$master getType] \
    [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
set lef_pins {}
set supply_pins {}
foreach mterm [$master getMTerms] {
    set layers [lsort -unique [lmap box [concat {*}[lmap mpin [$mterm getMPins] { $mpin getGeometry }]] { [$box getTechLayer] getName }]]
    if {[$mterm getSigType] in {POWER GROUND}} {
        lappend supply_pins "[$mterm getName] ([$mterm getSigType] on [join $layers {, }])"
    } else {
        lappend lef_pins [$mterm getName]
        dict lappend pin_layers [join $layers ,] [$mterm getName]
    }
}
puts $out "  supply pins: [join $supply_pins {; }]"
dict for {layers pins} $pin_layers {
    puts $out "  signal pins on $layers: [llength $pins]"
}
set obstructions {}
foreach box [$master getObstructions] {
    dict incr obstructions [[$box getTechLayer] getName]
}
dict for {layer count} $obstructions {
    puts $out "  obstructions on $layer: $count"
}
incr faults [compare $out "LEF against netlist" $reference [lsort $lef_pins]]
foreach pin $lef_pins {
    set direction [string tolower [[$master findMTerm $pin] getIoType]]
    if {[dict exists $netlist $pin] && [dict get $netlist $pin] ne $direction} {
        puts $out "  direction of $pin: LEF $direction, netlist [dict get $netlist $pin]"
        incr faults
    }
}

# Liberty models, one for each corner
foreach corner $::env(CORNERS) {
    read_liberty $handoff/${top}_$corner.lib
    set cell [get_lib_cells ${top}_$corner/$top]
    set pins [lmap pin [get_lib_pins -of_objects $cell] { get_name $pin }]
    incr faults [compare $out "Liberty $corner against netlist" $reference [lsort $pins]]
    foreach pin [get_lib_pins -of_objects $cell] {
        set direction [get_property $pin direction]
        set name [get_name $pin]
        if {[dict exists $netlist $name] && [dict get $netlist $name] ne $direction} {
            puts $out "  direction of $name: Liberty $direction, netlist [dict get $netlist $name]"
            incr faults
        }
    }
}

# a top with one instance of the block links against the LEF and the first Liberty
set top_file $::env(WORK)/handoff_top.v
file mkdir [file dirname $top_file]
set sink [open $top_file w]
puts $sink "module handoff_top;\n  $top u_$top ();\nendmodule"
close $sink
read_verilog $top_file
link_design handoff_top
set inst [[ord::get_db_block] findInst u_$top]
puts $out "handoff_top: u_$top of [[$inst getMaster] getName], block [[$inst getMaster] isBlock], [llength [$inst getITerms]] pins,\
    Liberty [get_name [get_property [get_cells u_$top] liberty_cell]]"

# parasitics source, and timing of the netlist and the views against sign-off
foreach file $::env(REPORTS) {
    set source [open $file]
    set text [string trimright [read $source]]
    close $source
    puts $out "\n$text"
    incr faults [regexp -all -line {^\s*FAULT} $text]
}

puts $out [expr {$faults ? "\nHANDOFF FAIL, $faults faults" : "\nHANDOFF PASS"}]
close $out
exit [expr {$faults ? 1 : 0}]
