source /opt/signoff/sdc.tcl

# clocks
create_clock -name clk -period 7.2727 [get_ports clk]
create_clock -name pclk -period 20.0 [get_ports pclk]
set_clock_uncertainty -setup 0.22 [get_clocks clk]
set_clock_uncertainty -setup 0.6 [get_clocks pclk]
set_clock_uncertainty -hold 0.05 [get_clocks {clk pclk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# mode
# the flops capture their functional inputs
set_case_analysis 0 [get_ports scan_en]
# the resets come through the reset synchronizers
set_case_analysis 0 [get_ports test_mode]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.015 [all_inputs]
set_load 0.015 [all_outputs]

# clk ports
set core [at_mean_arrival clk]

set west_in [get_ports {rs_valid* rs_row_end* rs_data*}]
set_input_delay {*}$core -max 2.9 $west_in
set_input_delay {*}$core -min 0.0 $west_in
set_output_delay {*}$core -max 3.3 [get_ports rs_ready*]
set_output_delay {*}$core -min 0.0 [get_ports rs_ready*]

set east_out [get_ports {slm_valid* slm_data* trig_strobe* trig_phase*}]
set_output_delay {*}$core -max 4.0 $east_out
set_output_delay {*}$core -min 0.0 $east_out

set north_in [get_ports {enc_valid enc_count* enc_time[*]}]
set_input_delay {*}$core -max 3.6 $north_in
set_input_delay {*}$core -min 0.0 $north_in
set_output_delay {*}$core -max 3.6 [get_ports enc_timebase*]
set_output_delay {*}$core -min 0.0 [get_ports enc_timebase*]

# pclk ports
set apb [at_mean_arrival pclk]

set apb_in [get_ports {psel penable pwrite paddr* pwdata*}]
set_input_delay {*}$apb -max 8.0 $apb_in
set_input_delay {*}$apb -min 0.0 $apb_in
set apb_out [get_ports {prdata* pready pslverr irq}]
set_output_delay {*}$apb -max 8.0 $apb_out
set_output_delay {*}$apb -min 0.0 $apb_out

# scan ports
# the tester holds scan_in low while scan_en is low, and only the shift mode captures it
set_case_analysis 0 [get_ports scan_in*]
# nothing samples scan_out while scan_en is low, so only its delay is bounded
set_max_delay -ignore_clock_latency 10.0 -to [get_ports scan_out*]
# scan_out has no clock in this mode, so there is no hold relation to it
set_false_path -hold -to [get_ports scan_out*]

# asynchronous resets
# rst_n and presetn clear their reset_sync flops asynchronously and are released through two stages,
# so only their delay is bounded. Through the clear of the clk domain's capture flop, rst_n also
# reaches the data input of the stage after it, which samples it as any synchronizer samples an
# asynchronous input.
set_max_delay -ignore_clock_latency 5.0 -from [get_ports {rst_n presetn}]
# rst_n and presetn have no clock, so there is no hold relation from them
set_false_path -hold -from [get_ports {rst_n presetn}]

# clk and pclk crossings
# clk to pclk ends only in sync_bit first stages or held data read after a synchronized level, so only the delay is bounded
set_max_delay -ignore_clock_latency 7.2727 -from [get_clocks clk] -to [get_clocks pclk]
# clk and pclk are asynchronous, so there is no hold relation from clk to pclk
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# pclk to clk ends only in sync_bit first stages or held request data read after a synchronized level
set_max_delay -ignore_clock_latency 7.2727 -from [get_clocks pclk] -to [get_clocks clk]
# clk and pclk are asynchronous, so there is no hold relation from pclk to clk
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
