name,figure,value
ete,bench_row_interval_cycles,64
ete,bench_trigger_latency_cycles,5
ete,bench_trigger_latency_spread_cycles,0
ete,cell_area_um2,802705
ete,core_area_um2,3.35061e+06
ete,die_area_um2,3.43212e+06
ete,excepted_endpoints,3166
ete,exceptions,21
ete,hold_slack_ns,0.050665
ete,max_delays_ns,62.2727
ete,period_ns,7.2727
ete,power_mw,97.8144
ete,setup_slack_ns,0.870189
ete,synth_cells,35543
ete,timed_endpoints,36688
ete,wire_length_um,2.7798e+06
ete_160,bench_row_interval_cycles,64
ete_160,bench_trigger_latency_cycles,5
ete_160,bench_trigger_latency_spread_cycles,0
ete_160,cell_area_um2,820936
ete_160,core_area_um2,3.35061e+06
ete_160,die_area_um2,3.43212e+06
ete_160,excepted_endpoints,3166
ete_160,exceptions,21
ete_160,hold_slack_ns,0.062917
ete_160,max_delays_ns,62.2727
ete_160,period_ns,6.25
ete_160,power_mw,115.104
ete_160,setup_slack_ns,0.365521
ete_160,synth_cells,36272
ete_160,timed_endpoints,37468
ete_160,wire_length_um,2.80075e+06
ete_160_reva1,bench_row_interval_cycles,64
ete_160_reva1,bench_trigger_latency_cycles,5
ete_160_reva1,bench_trigger_latency_spread_cycles,0
ete_160_reva1,cell_area_um2,812664
ete_160_reva1,core_area_um2,3.35061e+06
ete_160_reva1,die_area_um2,3.43212e+06
ete_160_reva1,eco_cells,12
ete_160_reva1,excepted_endpoints,3168
ete_160_reva1,exceptions,21
ete_160_reva1,hold_slack_ns,0.055015
ete_160_reva1,max_delays_ns,62.2727
ete_160_reva1,period_ns,6.25
ete_160_reva1,power_mw,111.953
ete_160_reva1,setup_slack_ns,0.376088
ete_160_reva1,synth_cells,36177
ete_160_reva1,timed_endpoints,37120
ete_160_reva1,wire_length_um,2.84331e+06
ete_160_revb,bench_row_interval_cycles,64
ete_160_revb,bench_trigger_latency_cycles,5
ete_160_revb,bench_trigger_latency_spread_cycles,0
ete_160_revb,cell_area_um2,821934
ete_160_revb,core_area_um2,3.35061e+06
ete_160_revb,die_area_um2,3.43212e+06
ete_160_revb,eco_cells,153
ete_160_revb,excepted_endpoints,3166
ete_160_revb,exceptions,21
ete_160_revb,hold_slack_ns,0.063171
ete_160_revb,max_delays_ns,62.2727
ete_160_revb,period_ns,6.25
ete_160_revb,power_mw,115.121
ete_160_revb,setup_slack_ns,0.012788
ete_160_revb,synth_cells,36400
ete_160_revb,timed_endpoints,37452
ete_160_revb,wire_length_um,2.82498e+06
ete_160_revb1,bench_row_interval_cycles,64
ete_160_revb1,bench_trigger_latency_cycles,5
ete_160_revb1,bench_trigger_latency_spread_cycles,0
ete_160_revb1,cell_area_um2,813996
ete_160_revb1,core_area_um2,3.35061e+06
ete_160_revb1,die_area_um2,3.43212e+06
ete_160_revb1,eco_cells,13
ete_160_revb1,excepted_endpoints,3168
ete_160_revb1,exceptions,21
ete_160_revb1,hold_slack_ns,0.055019
ete_160_revb1,max_delays_ns,62.2727
ete_160_revb1,period_ns,6.25
ete_160_revb1,power_mw,111.977
ete_160_revb1,setup_slack_ns,0.288636
ete_160_revb1,synth_cells,36110
ete_160_revb1,timed_endpoints,37104
ete_160_revb1,wire_length_um,2.867e+06
ete_compact,bench_row_interval_cycles,64
ete_compact,bench_trigger_latency_cycles,5
ete_compact,bench_trigger_latency_spread_cycles,0
ete_compact,cell_area_um2,846412
ete_compact,core_area_um2,2.38937e+06
ete_compact,die_area_um2,2.464e+06
ete_compact,excepted_endpoints,3166
ete_compact,exceptions,21
ete_compact,hold_slack_ns,0.055418
ete_compact,max_delays_ns,62.2727
ete_compact,period_ns,7.2727
ete_compact,power_mw,99.0854
ete_compact,setup_slack_ns,0.562359
ete_compact,synth_cells,36078
ete_compact,timed_endpoints,37728
ete_compact,wire_length_um,2.90755e+06
ete_compact_eco1,bench_row_interval_cycles,64
ete_compact_eco1,bench_trigger_latency_cycles,5
ete_compact_eco1,bench_trigger_latency_spread_cycles,0
ete_compact_eco1,cell_area_um2,846412
ete_compact_eco1,core_area_um2,2.38937e+06
ete_compact_eco1,die_area_um2,2.464e+06
ete_compact_eco1,eco_cells,0
ete_compact_eco1,excepted_endpoints,3170
ete_compact_eco1,exceptions,21
ete_compact_eco1,hold_slack_ns,0.055922
ete_compact_eco1,max_delays_ns,62.2727
ete_compact_eco1,period_ns,7.2727
ete_compact_eco1,power_mw,99.0953
ete_compact_eco1,setup_slack_ns,0.5523
ete_compact_eco1,synth_cells,36144
ete_compact_eco1,timed_endpoints,37731
ete_compact_eco1,wire_length_um,2.91324e+06
ete_reva1,bench_row_interval_cycles,64
ete_reva1,bench_trigger_latency_cycles,5
ete_reva1,bench_trigger_latency_spread_cycles,0
ete_reva1,cell_area_um2,792962
ete_reva1,core_area_um2,3.35061e+06
ete_reva1,die_area_um2,3.43212e+06
ete_reva1,eco_cells,12
ete_reva1,excepted_endpoints,3168
ete_reva1,exceptions,21
ete_reva1,hold_slack_ns,0.039291
ete_reva1,max_delays_ns,62.2727
ete_reva1,period_ns,7.2727
ete_reva1,power_mw,97.4044
ete_reva1,setup_slack_ns,0.812186
ete_reva1,synth_cells,35239
ete_reva1,timed_endpoints,36340
ete_reva1,wire_length_um,2.78772e+06
ete_revb,bench_row_interval_cycles,64
ete_revb,bench_trigger_latency_cycles,5
ete_revb,bench_trigger_latency_spread_cycles,0
ete_revb,cell_area_um2,803625
ete_revb,core_area_um2,3.35061e+06
ete_revb,die_area_um2,3.43212e+06
ete_revb,eco_cells,180
ete_revb,excepted_endpoints,3166
ete_revb,exceptions,21
ete_revb,hold_slack_ns,0.050707
ete_revb,max_delays_ns,62.2727
ete_revb,period_ns,7.2727
ete_revb,power_mw,97.8349
ete_revb,setup_slack_ns,0.256406
ete_revb,synth_cells,35574
ete_revb,timed_endpoints,36688
ete_revb,wire_length_um,2.80572e+06
ete_revb1,bench_row_interval_cycles,64
ete_revb1,bench_trigger_latency_cycles,5
ete_revb1,bench_trigger_latency_spread_cycles,0
ete_revb1,cell_area_um2,793943
ete_revb1,core_area_um2,3.35061e+06
ete_revb1,die_area_um2,3.43212e+06
ete_revb1,eco_cells,12
ete_revb1,excepted_endpoints,3168
ete_revb1,exceptions,21
ete_revb1,hold_slack_ns,0.036415
ete_revb1,max_delays_ns,62.2727
ete_revb1,period_ns,7.2727
ete_revb1,power_mw,97.4215
ete_revb1,setup_slack_ns,0.316259
ete_revb1,synth_cells,35362
ete_revb1,timed_endpoints,36340
ete_revb1,wire_length_um,2.81026e+06
