# 160 MHz grade, on top of the release's settings

# clock tree
# aimed 0.6 ns ahead on placement parasitics, for a routed lead near the middle of the grade's window
set sram_clock_offset 0.6

# fill with decap, as in the trial DC2
set fill_cells {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}

# repair behind the tree
# repair works to 0.2 ns, the headroom that rev B's ECO and sign-off's own timer need at this period
set setup_margin 0.2
# The clk and pclk crossings are repaired against 6.2 ns rather than the SDC's 7.2727 ns. Rev B's
# patch loads the bridge's address decode with a copy of the ID read, and on the first grade rev B
# sign-off failed the path from held_address to ack_rdata by 0.33 ns, which the ECO cannot mend
# within its budget. The bound is the repair's alone.
set crossing_repair_bound 6.2
set eco_crossing_repair_bound $crossing_repair_bound

# rev B ECO repair
# The ECO keeps the release's setup margin, since the grade's base already carries its own 0.2 ns
# and buffers bought beyond that count against rev B's 200-cell budget.
set eco_setup_margin 0.05
