source flow/settings.tcl
set spare_radius 60.0
