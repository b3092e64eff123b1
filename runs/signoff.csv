name,figure,value
gedrite_sec,bench_kalman_update_cycles,28
gedrite_sec,bench_lanes,3
gedrite_sec,bench_shot_latency_cycles,18
gedrite_sec,bench_shot_rate_mshot_s,30.001
gedrite_sec,cell_area_um2,1.15566e+06
gedrite_sec,core_area_um2,3.49717e+06
gedrite_sec,die_area_um2,3.56282e+06
gedrite_sec,excepted_endpoints,184
gedrite_sec,exceptions,12
gedrite_sec,hold_slack_ns,0.098791
gedrite_sec,max_delays_ns,8.333
gedrite_sec,period_ns,8.333
gedrite_sec,power_mw,44.2498
gedrite_sec,setup_slack_ns,0.634442
gedrite_sec,shot_rate_per_lane_mshot_s,10.0003
gedrite_sec,synth_cells,52875
gedrite_sec,timed_endpoints,39827
gedrite_sec,wire_length_um,4.72408e+06
gedrite_sec_133mhz,bench_kalman_update_cycles,29
gedrite_sec_133mhz,bench_lanes,3
gedrite_sec_133mhz,bench_shot_latency_cycles,18
gedrite_sec_133mhz,bench_shot_rate_mshot_s,33.333
gedrite_sec_133mhz,cell_area_um2,1.17048e+06
gedrite_sec_133mhz,core_area_um2,3.49717e+06
gedrite_sec_133mhz,die_area_um2,3.56282e+06
gedrite_sec_133mhz,excepted_endpoints,184
gedrite_sec_133mhz,exceptions,12
gedrite_sec_133mhz,hold_slack_ns,0.068963
gedrite_sec_133mhz,max_delays_ns,7.5
gedrite_sec_133mhz,period_ns,7.5
gedrite_sec_133mhz,power_mw,49.9976
gedrite_sec_133mhz,setup_slack_ns,0.158168
gedrite_sec_133mhz,shot_rate_per_lane_mshot_s,11.111
gedrite_sec_133mhz,synth_cells,53517
gedrite_sec_133mhz,timed_endpoints,39832
gedrite_sec_133mhz,wire_length_um,4.7491e+06
gedrite_sec_compact,bench_kalman_update_cycles,28
gedrite_sec_compact,bench_lanes,3
gedrite_sec_compact,bench_shot_latency_cycles,18
gedrite_sec_compact,bench_shot_rate_mshot_s,30.001
gedrite_sec_compact,cell_area_um2,1.15071e+06
gedrite_sec_compact,core_area_um2,2.93962e+06
gedrite_sec_compact,die_area_um2,2.99988e+06
gedrite_sec_compact,excepted_endpoints,184
gedrite_sec_compact,exceptions,12
gedrite_sec_compact,hold_slack_ns,0.099949
gedrite_sec_compact,max_delays_ns,8.333
gedrite_sec_compact,period_ns,8.333
gedrite_sec_compact,power_mw,43.3991
gedrite_sec_compact,setup_slack_ns,0.302015
gedrite_sec_compact,shot_rate_per_lane_mshot_s,10.0003
gedrite_sec_compact,synth_cells,52679
gedrite_sec_compact,timed_endpoints,39822
gedrite_sec_compact,wire_length_um,4.21478e+06
gedrite_sec_four_lanes,bench_kalman_update_cycles,28
gedrite_sec_four_lanes,bench_lanes,4
gedrite_sec_four_lanes,bench_shot_latency_cycles,18
gedrite_sec_four_lanes,bench_shot_rate_mshot_s,40.002
gedrite_sec_four_lanes,cell_area_um2,1.22451e+06
gedrite_sec_four_lanes,core_area_um2,3.49717e+06
gedrite_sec_four_lanes,die_area_um2,3.56282e+06
gedrite_sec_four_lanes,excepted_endpoints,184
gedrite_sec_four_lanes,exceptions,12
gedrite_sec_four_lanes,hold_slack_ns,0.080072
gedrite_sec_four_lanes,max_delays_ns,8.333
gedrite_sec_four_lanes,period_ns,8.333
gedrite_sec_four_lanes,power_mw,54.1934
gedrite_sec_four_lanes,setup_slack_ns,0.340104
gedrite_sec_four_lanes,shot_rate_per_lane_mshot_s,10.0005
gedrite_sec_four_lanes,synth_cells,55621
gedrite_sec_four_lanes,timed_endpoints,42335
gedrite_sec_four_lanes,wire_length_um,4.81076e+06
gedrite_sec_late_status,bench_kalman_update_cycles,28
gedrite_sec_late_status,bench_lanes,3
gedrite_sec_late_status,bench_shot_latency_cycles,18
gedrite_sec_late_status,bench_shot_rate_mshot_s,30.001
gedrite_sec_late_status,cell_area_um2,1.15566e+06
gedrite_sec_late_status,core_area_um2,3.49717e+06
gedrite_sec_late_status,die_area_um2,3.56282e+06
gedrite_sec_late_status,excepted_endpoints,184
gedrite_sec_late_status,exceptions,12
gedrite_sec_late_status,hold_slack_ns,0.099125
gedrite_sec_late_status,max_delays_ns,8.333
gedrite_sec_late_status,period_ns,8.333
gedrite_sec_late_status,power_mw,44.2515
gedrite_sec_late_status,setup_slack_ns,0.633817
gedrite_sec_late_status,shot_rate_per_lane_mshot_s,10.0003
gedrite_sec_late_status,synth_cells,52679
gedrite_sec_late_status,timed_endpoints,39830
gedrite_sec_late_status,wire_length_um,4.72825e+06
