# floorplan
set utilization 0.50
set aspect_ratio 1.5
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

# scan
set scan_chains 16
set scan_chains_clk 15
set scan_twins {sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2 sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2}

# repair
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_sdfbbp_1 sg13g2_dl* sg13g2_ebufn* sg13g2_einvn*}
