source checks/measure_settings.tcl
# a pclk period so short that the third pclk edge after rst_n falls can come before the ack of the
# last performed access reaches its synchronizer
set reset_pclk_period 8.0
