# floorplan
set utilization 0.50
set aspect_ratio 1.5
set outline_target {aspect 1.5 utilization 0.50}
set utilization_limits {0.495 0.65}
# core fixed at RTL freeze, the size that 0.50 gives for the frozen netlist
set frozen_core {2249.76 1489.32}
set core_margin 10.0
set site CoreSite
set row_height 3.78
set site_width 0.48

# macro placement
set bank_gap 10.0
set macro_halo 5.0
set table_channel 40.0
set table_gap 10.0
set bank_orientation {0 R0 1 MX 2 R0 3 MX}
set table_orientation {0 R0 1 R0 2 MX 3 MX}

# spare cells
set spare_clusters 0

# pins
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal4

# power grid
set rail_width 0.44
set m5_width 1.6
set m5_pitch 30.24
set tm1_width 2.2
set tm1_spacing 2.2
set tm1_pitch 50.4

# routing
set signal_layers Metal1-Metal5
set clock_layers Metal1-Metal5

# placement
set place_density 0.60
# rev B's guard reads each head's row-complete registers on the fire path, so in the builds that
# rev B's ECO starts from they go beside the fire registers after global placement
set row_complete_beside_fire 1

# scan
set scan_chains 16
set scan_chains_clk 15
set scan_twins {sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2 sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2}

# repair
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_sdfbbp_1 sg13g2_dl* sg13g2_ebufn* sg13g2_einvn*}

# ports, buffered ahead of the clock tree
set port_buffer_cell sg13g2_buf_2

# clock tree
set leaf_sinks 8
set revb_leaf_sinks 6
set revb_leaf_regions {u_head*.u_trigger.* u_regfile.*}
set revb_leaf_cell sg13g2_buf_4
set clock_max_skew 0.1
# aimed 0.31 ns ahead on placement parasitics, since the routed pins land about 0.09 ns
# earlier than that estimate, which puts them 0.4 ns ahead
set sram_clock_offset 0.31

# repair behind the tree
# the delay cells are freed for hold repair, the latches stay barred
set dont_use_after_tree {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_sdfbbp_1 sg13g2_dlh* sg13g2_dll* sg13g2_ebufn* sg13g2_einvn*}
set setup_margin 0.05
# The clk and pclk crossings are repaired against 6.5 ns rather than the SDC's 7.2727 ns. Rev B's
# patch takes the register read of bit 8 from the base's decode, whose drive-1 gates on wires of
# up to 90 fF sign-off reads about 0.3 ns slower than the flow, and its ECO failed that path by
# 0.18 ns. The bound is the repair's alone.
set crossing_repair_bound 6.5
# extra words for repair_design, where a build's settings give them
set repair_design_options {}
set hold_margin 0.05
# the SDC's 0.05 ns plus 0.1 ns, on the SRAM clock pins only
set sram_hold_uncertainty 0.15

# rev B ECO repair, on the new cells and nets alone
set eco_slew_margin 60
set eco_setup_margin $setup_margin
set eco_crossing_repair_bound 7.0

# global route, capacity kept back on each layer
set layer_adjustments {Metal2 0.45 Metal3 0.4 Metal4 0.1 Metal5 0.1}
set antenna_cell sg13g2_antennanp
set antenna_margin 10

# fill, plain fill cells only, as signed off; decap cells passed DRC in the trial DC2
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# a speed grade's own settings, named by make, override the release's
if {[info exists ::env(GRADE_SETTINGS)] && $::env(GRADE_SETTINGS) ne ""} {
    source $::env(GRADE_SETTINGS)
}
