# 160 MHz grade, on top of the release's settings

# clock tree
# aimed 0.5 ns ahead on placement parasitics, for a routed lead near the middle of the grade's window
set sram_clock_offset 0.5

# fill with decap, as in the trial DC2
set fill_cells {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
