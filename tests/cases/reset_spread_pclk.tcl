source checks/measure_settings.tcl
# a pclk period too short for the second edge to capture an ack set inside the reset tree's delay
set reset_pclk_period 8.0
