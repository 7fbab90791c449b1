source checks/measure_settings_compact.tcl
set loop_slack_min 7.2727
