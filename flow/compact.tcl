# compact derivative, on top of the release's settings

# floorplan
# the die is the chip's slot, with the core at the release's offsets from its south-west corner
unset frozen_core
set slot {2200.00 1120.00}
set outline_target {slot {2200.00 1120.00}}
set utilization_limits {0.695 0.78}

# macro placement
# a narrower pin channel inside each table pair widens the strips' openings into the spine,
# where the first global route overflowed
set table_channel 25.0

# spare cells
# the netlist's own cell mix and drives, with the register file's scan flop
set spare_clusters 1
# the derivative's guard is synthesized with it and placed by timing
set row_complete_beside_fire 0
set spare_cells {sg13g2_sdfrbpq_1 2 sg13g2_mux2_1 2 sg13g2_nand2_1 3 sg13g2_nor2_1 3 sg13g2_inv_2 2
    sg13g2_and2_1 1 sg13g2_or2_1 1 sg13g2_a21oi_1 1 sg13g2_o21ai_1 1 sg13g2_buf_4 1}
set spare_tie_cells {low sg13g2_tielo high sg13g2_tiehi}
# the kit's max_fanout
set spare_tie_fanout 8
set spare_cluster_rows 3
set spare_channel_rows 1
set spare_radius 110.0
set spare_targets {u_head0.u_trigger.u_guard u_head1.u_trigger.u_guard u_head2.u_trigger.u_guard
    u_head3.u_trigger.u_guard u_regfile}
set spare_target_distance 50.0

# placement
# below the 0.73 that the first placement reached at the strips' openings
set place_density 0.65

# Repair keeps a fifth of the slew and load limits in hand, because sign-off's extraction read the
# spare layout's long nets above the flow's (scan_en to the guard clusters' flops at 3.05 ns for a
# 2.51 ns limit, an SRAM output at 69 fF for 64 fF). scan_en is held by case analysis in the flow's
# constraints, so its net is buffered only when repair is told to.
set repair_design_options {-case_ports -slew_margin 20 -cap_margin 20}

# repair behind the tree
# The clk and pclk crossings are repaired against 6.5 ns rather than the SDC's 7.2727 ns: the
# register read from held_address to ack_rdata kept +0.27 ns on the flow's timer and missed by
# 0.026 ns at sign-off, and the ECO's read-back of CTRL[8] joins that path. The bound is the
# repair's alone.
set crossing_repair_bound 6.5

# clock tree
# rev B's flops are synthesized with the rest, so no leaves are built by hand
set revb_leaf_regions {}

# global route
# more Metal3 for the east-west traffic through the strips' openings
set layer_adjustments {Metal2 0.45 Metal3 0.3 Metal4 0.1 Metal5 0.1}

# fill with decap, as in the 160 MHz grade
set fill_cells {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
