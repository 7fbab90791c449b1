source checks/measure_settings_compact.tcl

# first placement, before the tree
# loops and SRAM reads keep 0.5 ns on placement parasitics for the detours of routing at this density
set loop_slack_min 0.5
set sram_read_slack_min 0.5
