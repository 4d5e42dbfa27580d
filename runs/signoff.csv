name,figure,value
waitara_sps,bench_cycles,16880
waitara_sps,bench_lost_packets,0
waitara_sps,bench_output_beat_pct,100
waitara_sps,bench_reordered_packets,0
waitara_sps,bench_repeated_packets,0
waitara_sps,cell_area_um2,2.08045e+06
waitara_sps,core_area_um2,1.61829e+07
waitara_sps,die_area_um2,1.63629e+07
waitara_sps,excepted_endpoints,17162
waitara_sps,exceptions,18
waitara_sps,hold_slack_ns,0.107126
waitara_sps,max_delays_ns,69.256
waitara_sps,period_ns,11.428
waitara_sps,power_mw,80.9094
waitara_sps,setup_slack_ns,0.587733
waitara_sps,synth_cells,70602
waitara_sps,timed_endpoints,96037
waitara_sps,wire_length_um,8.05075e+06
waitara_sps_eco,bench_cycles,16880
waitara_sps_eco,bench_lost_packets,0
waitara_sps_eco,bench_output_beat_pct,100
waitara_sps_eco,bench_reordered_packets,0
waitara_sps_eco,bench_repeated_packets,0
waitara_sps_eco,cell_area_um2,2.2767e+06
waitara_sps_eco,core_area_um2,1.61829e+07
waitara_sps_eco,die_area_um2,1.63629e+07
waitara_sps_eco,excepted_endpoints,17162
waitara_sps_eco,exceptions,18
waitara_sps_eco,hold_slack_ns,0.110429
waitara_sps_eco,max_delays_ns,69.256
waitara_sps_eco,period_ns,11.428
waitara_sps_eco,power_mw,82.5813
waitara_sps_eco,setup_slack_ns,0.591368
waitara_sps_eco,synth_cells,85929
waitara_sps_eco,timed_endpoints,96037
waitara_sps_eco,wire_length_um,8.19302e+06
waitara_sps_metal_eco,bench_cycles,16921
waitara_sps_metal_eco,bench_lost_packets,0
waitara_sps_metal_eco,bench_output_beat_pct,100
waitara_sps_metal_eco,bench_reordered_packets,0
waitara_sps_metal_eco,bench_repeated_packets,0
waitara_sps_metal_eco,cell_area_um2,2.2767e+06
waitara_sps_metal_eco,core_area_um2,1.61829e+07
waitara_sps_metal_eco,die_area_um2,1.63629e+07
waitara_sps_metal_eco,excepted_endpoints,17182
waitara_sps_metal_eco,exceptions,18
waitara_sps_metal_eco,hold_slack_ns,0.110434
waitara_sps_metal_eco,max_delays_ns,69.256
waitara_sps_metal_eco,period_ns,11.428
waitara_sps_metal_eco,power_mw,82.4988
waitara_sps_metal_eco,setup_slack_ns,0.591368
waitara_sps_metal_eco,synth_cells,86288
waitara_sps_metal_eco,timed_endpoints,96081
waitara_sps_metal_eco,wire_length_um,8.21665e+06
