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

# placement
# below the 0.73 that the first placement reached at the strips' openings
set place_density 0.65

# clock tree
# rev B's flops are synthesized with the rest, so no leaves are built by hand
set revb_leaf_regions {}

# global route
# more Metal3 for the east-west traffic through the strips' openings
set layer_adjustments {Metal2 0.45 Metal3 0.3 Metal4 0.1 Metal5 0.1}

# fill with decap, as in the 160 MHz grade
set fill_cells {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
