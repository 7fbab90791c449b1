source checks/measure_settings.tcl
set sram_offset_tolerance 0.01
