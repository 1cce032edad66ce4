name,figure,value
hub_repeater_tt,bench_drift_cycles,1.042
hub_repeater_tt,bench_idle_end_ns,628926
hub_repeater_tt,bench_idle_start_ns,503930
hub_repeater_tt,bench_latency_cycles,5.976
hub_repeater_tt,bench_load_end_ns,395568
hub_repeater_tt,bench_load_start_ns,3950.5
hub_repeater_tt,bench_port_skew_cycles,0
hub_repeater_tt,bench_repeat_mbps,480.02
hub_repeater_tt,cell_area_um2,880986
hub_repeater_tt,core_area_um2,2.40516e+06
hub_repeater_tt,die_area_um2,2.5442e+06
hub_repeater_tt,excepted_endpoints,334
hub_repeater_tt,exceptions,18
hub_repeater_tt,hold_slack_ns,0.030413
hub_repeater_tt,max_delays_ns,4
hub_repeater_tt,period_ns,8.333
hub_repeater_tt,power_mw,26.3075
hub_repeater_tt,setup_slack_ns,0.088406
hub_repeater_tt,synth_cells,46423
hub_repeater_tt,timed_endpoints,34467
hub_repeater_tt,wire_length_um,3.10948e+06
