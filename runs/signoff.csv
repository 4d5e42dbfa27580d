name,figure,value
waitara_sps,bench_cycles,16880
waitara_sps,bench_lost_packets,0
waitara_sps,bench_output_beat_pct,100
waitara_sps,bench_reordered_packets,0
waitara_sps,bench_repeated_packets,0
waitara_sps,cell_area_um2,2.04718e+06
waitara_sps,core_area_um2,1.61829e+07
waitara_sps,die_area_um2,1.63629e+07
waitara_sps,excepted_endpoints,17174
waitara_sps,exceptions,18
waitara_sps,hold_slack_ns,0.110186
waitara_sps,max_delays_ns,69.256
waitara_sps,period_ns,11.428
waitara_sps,power_mw,79.9884
waitara_sps,setup_slack_ns,0.845922
waitara_sps,synth_cells,70795
waitara_sps,timed_endpoints,95841
waitara_sps,wire_length_um,7.96646e+06
waitara_sps_eco,bench_cycles,16880
waitara_sps_eco,bench_lost_packets,0
waitara_sps_eco,bench_output_beat_pct,100
waitara_sps_eco,bench_reordered_packets,0
waitara_sps_eco,bench_repeated_packets,0
waitara_sps_eco,cell_area_um2,2.2446e+06
waitara_sps_eco,core_area_um2,1.61829e+07
waitara_sps_eco,die_area_um2,1.63629e+07
waitara_sps_eco,excepted_endpoints,17174
waitara_sps_eco,exceptions,18
waitara_sps_eco,hold_slack_ns,0.110495
waitara_sps_eco,max_delays_ns,69.256
waitara_sps_eco,period_ns,11.428
waitara_sps_eco,power_mw,81.6773
waitara_sps_eco,setup_slack_ns,0.760831
waitara_sps_eco,synth_cells,86337
waitara_sps_eco,timed_endpoints,95841
waitara_sps_eco,wire_length_um,8.10902e+06
