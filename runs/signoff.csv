name,figure,value
ternion,bench_bist_cycles,5133
ternion,bench_latency_cycles,18
ternion,bench_monitor_drop_cycles,18
ternion,bench_monitor_end_capture_cycles,46
ternion,bench_monitor_end_cycles,44
ternion,bench_monitor_line_cycles,17
ternion,bench_monitor_stop_cycles,26
ternion,bench_throughput_msps,50
ternion,cell_area_um2,687636
ternion,core_area_um2,1.65081e+06
ternion,core_power_mw,7.17356
ternion,die_area_um2,4.18612e+06
ternion,excepted_endpoints,4254
ternion,exceptions,13
ternion,hold_slack_ns,0.095445
ternion,max_delays_ns,7.6923
ternion,period_ns,7.6923
ternion,power_mw,17.0124
ternion,setup_slack_ns,0.3741
ternion,synth_cells,30241
ternion,timed_endpoints,48108
ternion,wire_length_um,1.71429e+06
ternion-base,bench_bist_cycles,5133
ternion-base,bench_latency_cycles,21
ternion-base,bench_monitor_end_cycles,56
ternion-base,bench_monitor_end_following_cycles,21
ternion-base,bench_throughput_msps,50
ternion-base,cell_area_um2,663668
ternion-base,core_area_um2,1.65081e+06
ternion-base,core_power_mw,6.00375
ternion-base,die_area_um2,4.18612e+06
ternion-base,excepted_endpoints,4326
ternion-base,exceptions,13
ternion-base,hold_slack_ns,0.03585
ternion-base,max_delays_ns,8.5
ternion-base,period_ns,8.5106
ternion-base,power_mw,15.0215
ternion-base,setup_slack_ns,0.350379
ternion-base,synth_cells,30014
ternion-base,timed_endpoints,48176
ternion-base,wire_length_um,1.74783e+06
ternion-spare,bench_bist_cycles,5133
ternion-spare,bench_latency_cycles,21
ternion-spare,bench_monitor_drop_cycles,21
ternion-spare,bench_monitor_end_capture_cycles,49
ternion-spare,bench_monitor_end_cycles,47
ternion-spare,bench_monitor_line_cycles,19
ternion-spare,bench_monitor_stop_cycles,29
ternion-spare,bench_throughput_msps,50
ternion-spare,cell_area_um2,684109
ternion-spare,core_area_um2,1.65081e+06
ternion-spare,core_power_mw,7.65654
ternion-spare,die_area_um2,4.18612e+06
ternion-spare,excepted_endpoints,4156
ternion-spare,exceptions,13
ternion-spare,hold_slack_ns,0.115399
ternion-spare,max_delays_ns,7.6923
ternion-spare,period_ns,7.6923
ternion-spare,power_mw,17.4985
ternion-spare,setup_slack_ns,0.231191
ternion-spare,synth_cells,30199
ternion-spare,timed_endpoints,48278
ternion-spare,wire_length_um,1.71474e+06
