source /opt/signoff/sdc.tcl

# clocks
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name pclk -period 40.0 [get_ports pclk]
set_clock_uncertainty -setup 0.22 [get_clocks clk]
set_clock_uncertainty -setup 0.6 [get_clocks pclk]
set_clock_uncertainty -hold 0.05 [get_clocks {clk pclk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# mode
# every flop takes its scan input while the chains shift
set_case_analysis 1 [get_ports scan_en]
# the reset pins drive every reset directly during scan
set_case_analysis 1 [get_ports test_mode]
# the tester holds both resets inactive while the chains shift
set_case_analysis 1 [get_ports {rst_n presetn}]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.015 [all_inputs]
set_load 0.015 [all_outputs]

# functional ports
# the tester holds every functional input steady while the chains shift
set_case_analysis 0 [get_ports {rs_valid* rs_row_end* rs_data* enc_valid enc_count* enc_time[*] psel penable pwrite paddr* pwdata*}]
# functional outputs toggle with the shift and nobody samples them, so only their delay is bounded
set_max_delay -ignore_clock_latency 40.0 -to [get_ports {rs_ready* slm_valid* slm_data* trig_strobe* trig_phase* enc_timebase* prdata* pready pslverr irq}]
# functional outputs have no clock in this mode, so there is no hold relation to them
set_false_path -hold -to [get_ports {rs_ready* slm_valid* slm_data* trig_strobe* trig_phase* enc_timebase* prdata* pready pslverr irq}]

# scan ports
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]
set chains_clk [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
                           scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set_input_delay {*}$core -max 10.0 $chains_clk
set_input_delay {*}$core -min 0.0 $chains_clk
set outs_clk [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
                         scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_output_delay {*}$core -max 10.0 $outs_clk
set_output_delay {*}$core -min 0.0 $outs_clk
set_input_delay {*}$apb -max 10.0 [get_ports {scan_in[15]}]
set_input_delay {*}$apb -min 0.0 [get_ports {scan_in[15]}]
set_output_delay {*}$apb -max 10.0 [get_ports {scan_out[15]}]
set_output_delay {*}$apb -min 0.0 [get_ports {scan_out[15]}]

# clk and pclk crossings
# clk to pclk ends only in sync_bit first stages or held data, and no chain crosses, so only the delay is bounded
set_max_delay -ignore_clock_latency 7.2727 -from [get_clocks clk] -to [get_clocks pclk]
# clk and pclk are asynchronous, so there is no hold relation from clk to pclk
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# pclk to clk ends only in sync_bit first stages or held request data read after a synchronized level
set_max_delay -ignore_clock_latency 7.2727 -from [get_clocks pclk] -to [get_clocks clk]
# clk and pclk are asynchronous, so there is no hold relation from pclk to clk
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
