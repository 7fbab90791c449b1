source checks/measure_settings_160.tcl
set fire_reserve 6.25
set row_complete_distance 0.0
set status_underrun_bits {8 9 10 11}
set revb_cells_per_window 1000
set revb_flops_per_head 1000
set revb_flops_status 1000
set guard_delay 6.25
