source checks/measure_settings.tcl
set loop_slack_min 7.2727
