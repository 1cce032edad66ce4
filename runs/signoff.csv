name,figure,value
hub_repeater_tt,bench_drift_cycles,1.042
hub_repeater_tt,bench_idle_end_ns,628926
hub_repeater_tt,bench_idle_start_ns,503930
hub_repeater_tt,bench_latency_cycles,5.976
hub_repeater_tt,bench_load_end_ns,395568
hub_repeater_tt,bench_load_start_ns,3950.5
hub_repeater_tt,bench_port_skew_cycles,0
hub_repeater_tt,bench_repeat_mbps,480.02
hub_repeater_tt,cell_area_um2,841936
hub_repeater_tt,core_area_um2,2.40516e+06
hub_repeater_tt,die_area_um2,2.5442e+06
hub_repeater_tt,excepted_endpoints,358
hub_repeater_tt,exceptions,18
hub_repeater_tt,hold_slack_ns,0.031595
hub_repeater_tt,max_delays_ns,4
hub_repeater_tt,period_ns,8.333
hub_repeater_tt,power_mw,25.558
hub_repeater_tt,setup_slack_ns,0.123681
hub_repeater_tt,synth_cells,44859
hub_repeater_tt,timed_endpoints,33199
hub_repeater_tt,wire_length_um,3.03615e+06
hub_repeater_tt_eco,bench_drift_cycles,1.042
hub_repeater_tt_eco,bench_idle_end_ns,628926
hub_repeater_tt_eco,bench_idle_start_ns,503930
hub_repeater_tt_eco,bench_latency_cycles,5.976
hub_repeater_tt_eco,bench_load_end_ns,395568
hub_repeater_tt_eco,bench_load_start_ns,3950.5
hub_repeater_tt_eco,bench_port_skew_cycles,0
hub_repeater_tt_eco,bench_repeat_mbps,480.02
hub_repeater_tt_eco,cell_area_um2,868472
hub_repeater_tt_eco,core_area_um2,2.40516e+06
hub_repeater_tt_eco,die_area_um2,2.5442e+06
hub_repeater_tt_eco,excepted_endpoints,358
hub_repeater_tt_eco,exceptions,18
hub_repeater_tt_eco,hold_slack_ns,0.031595
hub_repeater_tt_eco,max_delays_ns,4
hub_repeater_tt_eco,period_ns,8.333
hub_repeater_tt_eco,power_mw,25.6315
hub_repeater_tt_eco,setup_slack_ns,0.06817
hub_repeater_tt_eco,synth_cells,45816
hub_repeater_tt_eco,timed_endpoints,34259
hub_repeater_tt_eco,wire_length_um,3.16853e+06
