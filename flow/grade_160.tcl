# 160 MHz grade, on top of the release's settings

# clock tree
# aimed 0.6 ns ahead on placement parasitics, for a routed lead near the middle of the grade's window
set sram_clock_offset 0.6

# fill with decap, as in the trial DC2
set fill_cells {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}

# repair behind the tree
# repair works to 0.2 ns, the headroom that rev B's ECO and sign-off's own timer need at this period
set setup_margin 0.2
