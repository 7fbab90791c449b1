source flow/libs.tcl
source flow/settings.tcl

set ::clock_tree_built 1
read_stage_scenes 11_cts_repair
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_after_tree
set_dont_touch [get_cells -filter "ref_name == sg13g2_slgcp_1" *]
add_sram_hold_margin

foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
file mkdir $::env(BUILD)/reports
file delete $::env(BUILD)/reports/congestion.rpt
global_route -congestion_report_file $::env(BUILD)/reports/congestion.rpt -verbose
estimate_parasitics -global_routing

report_worst_slack -max
report_worst_slack -min
report_tns

# repair on the routes
global_route -start_incremental
repair_design {*}$repair_design_options
# a tighter bound on the clk and pclk crossings where the settings give one, for the repair alone
if {[info exists crossing_repair_bound]} {
    set_max_delay -ignore_clock_latency $crossing_repair_bound -from [get_clocks clk] -to [get_clocks pclk]
    set_max_delay -ignore_clock_latency $crossing_repair_bound -from [get_clocks pclk] -to [get_clocks clk]
}
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# antennas
repair_antennas $antenna_cell -ratio_margin $antenna_margin
check_placement -verbose
check_antennas

report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

# the router writes the congestion report only where gcells overflow
set overflow 0
if {[file exists $::env(BUILD)/reports/congestion.rpt]} {
    set overflow [regexp -all {violation type} [read [open $::env(BUILD)/reports/congestion.rpt]]]
}
puts "overflowing gcell edges: $overflow"

write_db $::env(BUILD)/12_global_route.odb
write_guides $::env(BUILD)/12_global_route.guide
