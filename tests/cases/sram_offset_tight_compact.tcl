source checks/measure_settings_compact.tcl
set sram_offset_min [expr {$sram_offset_plan - 0.01}]
set sram_offset_max [expr {$sram_offset_plan + 0.01}]
