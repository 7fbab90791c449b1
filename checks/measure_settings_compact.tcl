source checks/measure_settings.tcl

# compact derivative
# the fire path from the row counts and the SRAM reads are judged beside the loops
set row_count_pattern {\.(hit_count|release_count|unreleased)\[}
set sram_read_slack_min 0.0

# SRAM clock lead window, from read setup and SRAM input setup on the derivative's binding paths
# with sign-off's parasitics (make compact-sram-window on CS2)
set sram_offset_min -0.48
set sram_offset_max 1.46
