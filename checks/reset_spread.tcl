source flow/handoff_libs.tcl
source $::env(CHECK_SETTINGS)

set out [open $::env(REPORT) w]
set faults 0
proc line {text} {
    puts $::out $text
    puts $text
}

# both corners in one session, which holds no clock on the paths from the port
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
read_sdc $::env(SDC)
set_signoff_analysis

# The clk side's reset asserts through the clear of its reset_sync's second stage and then the
# reset tree. The timer follows a clear only when asked, and then only to data pins, so the
# tree's delay is taken from the recovery paths that start at that stage.
sta::set_preset_clr_arcs_enabled 1
set stage {u_clk_reset.stage[1]$_DFF_PN0_}
set stage_q [get_pins $stage/Q]

proc pins_of {pattern name} {
    get_pins -quiet -of_objects [get_cells -quiet $pattern] -filter "name == $name"
}

# arrival at the stage's output in the worst path of a report
proc arrival_at_stage {args} {
    sta::redirect_string_begin
    report_checks {*}$args -path_delay max -format full -digits 4
    set text [sta::redirect_string_end]
    foreach row [split $text \n] {
        if {[string first "$::stage/Q " $row] >= 0 && [regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s} $row -> delay time]} {
            return $time
        }
    }
    error "no arrival at $::stage/Q in: $args"
}

set flag_pins [pins_of u_bridge.u_clk_reset_flag.stage* RESET_B]
set clear_pins [concat [pins_of u_bridge.* RESET_B] [pins_of u_regfile.* RESET_B]]
if {[llength $flag_pins] != 2} {
    error "[llength $flag_pins] reset pins of the flag's stages, not 2"
}

line "rst_n paths from the port on sign-off's parasitics, $::env(TOP) in $::env(NETLIST)"
line "clk side: the reset pins of the bridge's and the register file's registers, through $stage"
set worst_clear 0.0
foreach {corner name} $corners {
    set flag 0.0
    foreach pin $flag_pins {
        foreach path [find_timing_paths -corner $corner -from [get_ports rst_n] -to $pin -path_delay max] {
            set flag [expr {max($flag, [$path data_arrival_time] * 1e9)}]
        }
    }
    if {$flag == 0.0} {
        error "$name: no rst_n path to the flag's stages"
    }

    # the port to the stage's output through its clear, then the tree from that output
    set cleared [arrival_at_stage -corner $corner -from [get_ports rst_n] -through $stage_q]
    set ends [find_timing_paths -corner $corner -from [get_cells $stage] -to $clear_pins -path_delay max \
        -group_path_count 100000 -endpoint_path_count 1]
    if {[llength $ends] == 0} {
        error "$name: no recovery path from $stage to the clk side"
    }
    set latest 0.0
    set latest_pin ""
    foreach path $ends {
        if {[$path data_arrival_time] * 1e9 > $latest} {
            set latest [expr {[$path data_arrival_time] * 1e9}]
            set latest_pin [get_full_name [$path pin]]
        }
    }
    set clocked [arrival_at_stage -corner $corner -from [get_cells $stage] -to [get_pins $latest_pin]]
    set clear [expr {$cleared + $latest - $clocked}]
    set worst_clear [expr {max($worst_clear, $clear)}]
    line [format "%-16s flag stages %.3f ns, stage output %.3f ns, tree %.3f ns to %s (%d pins), latest clear %.3f ns, spread %.3f ns" \
        $name $flag $cleared [expr {$latest - $clocked}] $latest_pin [llength $ends] $clear [expr {$clear - $flag}]]
}

# An ack set by the last clk edge before the clear reaches the first stage of its synchronizer
# within the crossing bound, and must do so before the second pclk edge that sees the flag, which
# comes a pclk period after the first. The flag is taken as seen at the port, with no delay.
set needed [expr {$worst_clear + $reset_ack_bound}]
line [format "latest clear %.3f ns + crossing bound %.4f ns = %.3f ns against the pclk period of %.1f ns" \
    $worst_clear $reset_ack_bound $needed $reset_pclk_period]
if {$needed < $reset_pclk_period} {
    line "PASS the second pclk edge that sees the flag captures every ack set inside the reset tree's delay"
} else {
    line "FAIL an ack set inside the reset tree's delay can miss the second pclk edge that sees the flag"
    incr faults
}
close $out
exit [expr {$faults > 0}]
