source flow/handoff_libs.tcl

# both corners in one session, with sign-off's parasitics; the SRAM pins have no generated clock
set corners {slow slow_1p08V_125C fast fast_1p32V_m40C}
define_corners slow fast
foreach {corner name} $corners {
    set sram [dict get {slow_1p08V_125C slow_1p08V_125C fast_1p32V_m40C fast_1p32V_m55C} $name]
    read_liberty -corner $corner $platform/lib/sg13g2_stdcell_$name.lib
    read_liberty -corner $corner $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_$sram.lib
    read_liberty -corner $corner $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_$sram.lib
}
read_handoff_netlist $::env(NETLIST) $::env(TOP)
foreach {corner name} $corners {
    set spef $::env(SPEF_DIR)/$name.spef
    if {![file exists $spef]} { error "no parasitics $spef" }
    read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_signoff_analysis

set out [open $::env(REPORT) w]
proc line {text} {
    puts $::out $text
    puts $text
}

proc late {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 5 $pin]
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early value]} { error "no arrival at [get_full_name $pin]" }
    return $value
}

# slack and ends of the worst path, read at once, since the next search frees the path
proc worst {args} {
    set found [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $found]} { error "no path for $args" }
    set path [lindex $found 0]
    list [get_property $path slack] \
        "[get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
}

# the lead of each SRAM clock pin over the mean late arrival at the clk flops
set flops [lmap pin [all_registers -clock clk -clock_pins] {
    expr {[string match sg13g2_*df* [get_property [get_cells -of_objects $pin] ref_name]] ? $pin : [continue]}
}]
foreach corner {slow fast} {
    set total 0.0
    foreach pin $flops { set total [expr {$total + [late $pin $corner]}] }
    set mean($corner) [expr {$total / [llength $flops]}]
}
line [format "clk flops %d, mean late arrival %.3f ns slow, %.3f ns fast" [llength $flops] $mean(slow) $mean(fast)]

set registers [all_registers -edge_triggered]
set low {-1e9 ""}
set high {1e9 ""}
line "\nmacro                      lead slow  fast/slow  read setup  input setup  read hold  input hold   bounds on the lead"
foreach macro [get_cells -filter "ref_name =~ RM_IHPSG13_*" *] {
    set name [get_full_name $macro]
    set clock [lindex [get_pins -of_objects $macro -filter "name =~ *_CLK && name !~ *BIST*"] 0]
    set lead [expr {$mean(slow) - [late $clock slow]}]
    set ratio [expr {($mean(fast) - [late $clock fast]) / $lead}]
    set inputs [get_pins -of_objects $macro -filter "direction == input && name !~ *_CLK && name !~ *BIST* && name !~ *_DLY"]

    set read_setup [worst -from $macro -to $registers -path_delay max -corner slow]
    set input_setup [worst -to $inputs -path_delay max -corner slow]
    set read_hold [worst -from $macro -to $registers -path_delay min -corner fast]
    set input_hold [worst -to $inputs -path_delay min -corner fast]

    # each bound moves one for one with the lead at the slow corner, and by the pin's ratio at the fast
    set bound_low [expr {$lead - [lindex $read_setup 0]}]
    set bound_setup [expr {$lead + [lindex $input_setup 0]}]
    set bound_hold [expr {$lead + [lindex $read_hold 0] / $ratio}]
    line [format "%-26s %6.3f %9.2f %11.3f %12.3f %10.3f %11.3f   %.2f to %.2f (%.2f)" $name $lead $ratio \
        [lindex $read_setup 0] [lindex $input_setup 0] [lindex $read_hold 0] [lindex $input_hold 0] \
        $bound_low $bound_setup $bound_hold]
    if {$bound_low > [lindex $low 0]} { set low [list $bound_low "read setup, [lindex $read_setup 1]"] }
    if {$bound_setup < [lindex $high 0]} { set high [list $bound_setup "SRAM input setup, [lindex $input_setup 1]"] }
    if {$bound_hold < [lindex $high 0]} { set high [list $bound_hold "read data hold, [lindex $read_hold 1]"] }
}
line [format "\nwindow %.2f to %.2f ns at the slow corner" [lindex $low 0] [lindex $high 0]]
line "lower bound: [lindex $low 1]"
line "upper bound: [lindex $high 1]"
close $out
