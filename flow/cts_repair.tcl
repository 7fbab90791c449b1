source flow/libs.tcl
source flow/settings.tcl

set ::clock_tree_built 1
read_stage_scenes 10_cts
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_after_tree
set_dont_touch [get_cells -filter "ref_name == sg13g2_slgcp_1" *]
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
report_tns

# setup first, then hold at both corners
add_sram_hold_margin
# a tighter bound on the clk and pclk crossings where the settings give one, for the repair alone
if {[info exists crossing_repair_bound]} {
    set_max_delay -ignore_clock_latency $crossing_repair_bound -from [get_clocks clk] -to [get_clocks pclk]
    set_max_delay -ignore_clock_latency $crossing_repair_bound -from [get_clocks pclk] -to [get_clocks clk]
}
repair_timing -setup -setup_margin $setup_margin
detailed_placement
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $::env(BUILD)/11_cts_repair.odb
