name,figure,value
ternion,bench_bist_cycles,5133
ternion,bench_latency_cycles,21
ternion,bench_monitor_end_cycles,56
ternion,bench_monitor_end_following_cycles,21
ternion,bench_throughput_msps,50
ternion,cell_area_um2,651139
ternion,core_area_um2,1.65081e+06
ternion,die_area_um2,4.18612e+06
ternion,excepted_endpoints,4200
ternion,exceptions,13
ternion,hold_slack_ns,0.06313
ternion,max_delays_ns,8.5
ternion,period_ns,8.5106
ternion,power_mw,21.2753
ternion,setup_slack_ns,0.579242
ternion,synth_cells,29383
ternion,timed_endpoints,48009
ternion,wire_length_um,1.72703e+06
