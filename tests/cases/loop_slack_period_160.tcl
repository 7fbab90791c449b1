source checks/measure_settings_160.tcl
set loop_slack_min 6.25
