source checks/measure_settings.tcl
set fire_reserve 7.2727
set row_complete_distance 0.0
set status_underrun_bits {8 9 10 11}
set revb_cells_per_window 1000
set revb_flops_per_head 1000
set revb_flops_status 1000
