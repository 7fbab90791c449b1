source checks/measure_settings.tcl

# compact derivative
# the fire path from the row counts and the SRAM reads are judged beside the loops
set row_count_pattern {\.(hit_count|release_count|unreleased)\[}
set sram_read_slack_min 0.0
