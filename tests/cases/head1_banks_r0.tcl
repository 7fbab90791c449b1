source flow/settings.tcl
set bank_orientation {0 R0 1 R0 2 R0 3 MX}
