# the rev B repair trades more area for slack than the default, since it touches few cells
set_opt_config -area_per_period 30 -effort high
