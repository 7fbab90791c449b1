source checks/measure_settings.tcl

# 160 MHz grade
# SRAM clock lead window at 6.25 ns, read setup against SRAM input setup on R5's binding paths,
# and the routed lead that the flow's aim of 0.5 ns on placement parasitics gives
set sram_offset_min 0.30
set sram_offset_max 0.77
set sram_offset_plan 0.6

# rev B guard input, from the row-count difference register to the fire term
# four gate levels (zero test of 14 bits, slot select, and into fire) at about 0.2 ns each
# at the slow corner with drive-1 cells
set guard_registers {\.unreleased\[}
set guard_delay 0.8
