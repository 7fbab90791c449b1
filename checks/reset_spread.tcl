source flow/handoff_libs.tcl
source $::env(CHECK_SETTINGS)

set out [open $::env(REPORT) w]
set faults 0
proc line {text} {
    puts $::out $text
    puts $text
}
proc judge {condition text} {
    set passed [uplevel 1 [list expr $condition]]
    line "[expr {$passed ? "PASS" : "FAIL"}] $text"
    if {!$passed} { incr ::faults }
}

# both corners in one session, with the routed clock tree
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
    if {![file exists $spef]} {
        error "no parasitics $spef"
    }
    read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_signoff_analysis

# The timer follows a register's clear to its output only when asked. The clk reset's capture flop
# passes rst_n on that way to the stage after it.
sta::set_preset_clr_arcs_enabled 1
set period [get_property [get_clocks clk] period]

proc one_cell {pattern expression} {
    set found {}
    foreach cell [get_cells -quiet $pattern] {
        if {[regexp $expression [get_full_name $cell]]} { lappend found $cell }
    }
    if {[llength $found] != 1} {
        error "[llength $found] cells match $expression, not 1"
    }
    return [lindex $found 0]
}
proc pin_of {cell name} {
    get_pins -of_objects $cell -filter "name == $name"
}

set capture [one_cell u_clk_reset.* {^u_clk_reset\.gen_\w+\.capture\$}]
set stage0 [one_cell u_clk_reset.* {^u_clk_reset\.stage\[0\]\$}]
set stage1 [one_cell u_clk_reset.* {^u_clk_reset\.stage\[1\]\$}]
set ack [one_cell u_bridge.* {^u_bridge\.ack\$}]
set ack_first [one_cell u_bridge.u_ack_sync.* {^u_bridge\.u_ack_sync\.stage\[0\]\$}]
set flag_pins [get_pins -quiet -of_objects [get_cells -quiet u_bridge.u_clk_reset_flag.stage*] -filter "name == RESET_B"]
if {[llength $flag_pins] != 2} {
    error "[llength $flag_pins] reset pins of the flag's stages, not 2"
}

# latest arrival at a pin for one transition, from the launch of a clock edge or from an
# unclocked input, as the timer reports it for one corner
proc arrival {corner pin transition source} {
    sta::redirect_string_begin
    report_arrival -scene $corner -digits 4 $pin
    set text [sta::redirect_string_end]
    set latest ""
    foreach row [split $text \n] {
        if {[regexp {^\s*\((\S+) (\S+)\)} $row -> clock edge]} {
            if {$clock ne $source || $edge ne "^"} continue
        } elseif {$source ne ""} {
            continue
        }
        if {[regexp "$transition \[-0-9.]+:(-?\[0-9.]+)" $row -> time]} {
            set latest [expr {$latest eq "" ? $time : max($latest, $time)}]
        }
    }
    if {$latest eq ""} {
        error "$corner: no [expr {$transition eq "f" ? "falling" : "rising"}] arrival at [get_full_name $pin]"
    }
    return $latest
}

line [format "rst_n paths on sign-off's parasitics, %s in %s, clk period %.4f ns" $::env(TOP) $::env(NETLIST) $period]
set clear_pins {}
foreach path [find_timing_paths -corner slow -from $stage1 -to [get_pins -quiet */RESET_B] -path_delay max \
        -group_path_count 100000 -endpoint_path_count 1] {
    if {[$path check_role] eq "recovery"} { lappend clear_pins [$path pin] }
}
if {[llength $clear_pins] == 0} {
    error "no clear pin behind [get_full_name $stage1]"
}
line "clk domain: [llength $clear_pins] clear pins behind [get_full_name $stage1]"

set worst_flag 0.0
set worst_capture 0.0
set worst_clear 0.0
set worst_ack 0.0
foreach {corner name} $corners {
    # the port to the flag's stages, as they are cleared
    set flag 0.0
    foreach pin $flag_pins {
        set flag [expr {max($flag, [arrival $corner $pin f ""])}]
    }

    # the port through the capture flop's clear to the next stage, with its setup
    set ends [find_timing_paths -corner $corner -from [get_ports rst_n] -through [pin_of $capture Q] \
        -fall_to [pin_of $stage0 D] -path_delay max]
    if {[llength $ends] != 1} {
        error "$name: no rst_n path through the capture flop's clear"
    }
    set captured [expr {([[lindex $ends 0] data_arrival_time] + [[lindex $ends 0] margin]) * 1e9}]

    # the synchronizer's output register switching at a clk edge, to the latest clear
    set switch [arrival $corner [pin_of $stage1 CLK] r clk]
    set latest 0.0
    set latest_pin ""
    foreach pin $clear_pins {
        set time [arrival $corner $pin f clk]
        if {$time > $latest} {
            set latest $time
            set latest_pin [get_full_name $pin]
        }
    }
    set clear [expr {$latest - $switch}]

    # ack's register to the first stage of its synchronizer, with its setup
    set ends [find_timing_paths -corner $corner -from $ack -to [pin_of $ack_first D] -path_delay max]
    if {[llength $ends] != 1} {
        error "$name: no path from ack to its synchronizer"
    }
    set setup [expr {[[lindex $ends 0] margin] * 1e9}]
    set first_d [pin_of $ack_first D]
    set to_first [expr {max([arrival $corner $first_d r clk], [arrival $corner $first_d f clk]) + $setup
                        - [arrival $corner [pin_of $ack CLK] r clk]}]

    line [format "%-16s flag stages %.3f ns, capture to its next stage %.3f ns, latest clear %.3f ns after the output register's clock (%s), ack to its first stage %.3f ns" \
        $name $flag $captured $clear $latest_pin $to_first]
    set worst_flag [expr {max($worst_flag, $flag)}]
    set worst_capture [expr {max($worst_capture, $captured)}]
    set worst_clear [expr {max($worst_clear, $clear)}]
    set worst_ack [expr {max($worst_ack, $to_first)}]
}

# each figure against the bound that the refusal edge's derivation takes for it
judge {$worst_flag <= $reset_port_bound} [format "rst_n clears the flag's stages within %.3f ns, bound %.1f ns" \
    $worst_flag $reset_port_bound]
judge {$worst_capture <= $reset_port_bound && $reset_port_bound < $period} \
    [format "rst_n reaches the capture flop's next stage within %.3f ns with its setup, bound %.1f ns, inside the clk period" \
    $worst_capture $reset_port_bound]
judge {$worst_clear < $period} [format "the latest clear of a clk register comes %.3f ns after the synchronizer's output register switches, within one clk period of %.4f ns" \
    $worst_clear $period]
judge {$worst_ack <= $period} [format "ack reaches its first synchronizer stage within %.3f ns with its setup, within one clk period" \
    $worst_ack]

# The last clk edge that can perform an access comes at most three clk periods after rst_n falls,
# and its ack reaches ack's first stage within a clk period more. The third pclk edge after rst_n
# falls, which must capture it, comes two pclk periods after it at the earliest.
set needed [expr {($reset_perform_periods + 1) * $period}]
set available [expr {$reset_capture_pclk_periods * $reset_pclk_period}]
judge {$needed < $available} [format "last perform and its ack within %.2f ns of rst_n falling (%.2f ns as measured), before the capturing pclk edge at %.1f ns" \
    $needed [expr {$reset_perform_periods * $period + $worst_ack}] $available]
close $out
exit [expr {$faults > 0}]
