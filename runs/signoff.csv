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
gedrite_sec_133mhz,cell_area_um2,1.17346e+06
gedrite_sec_133mhz,core_area_um2,3.49717e+06
gedrite_sec_133mhz,die_area_um2,3.56282e+06
gedrite_sec_133mhz,excepted_endpoints,188
gedrite_sec_133mhz,exceptions,12
gedrite_sec_133mhz,hold_slack_ns,0.085518
gedrite_sec_133mhz,max_delays_ns,7.5
gedrite_sec_133mhz,period_ns,7.5
gedrite_sec_133mhz,power_mw,50.2163
gedrite_sec_133mhz,setup_slack_ns,0.180052
gedrite_sec_133mhz,shot_rate_per_lane_mshot_s,11.111
gedrite_sec_133mhz,synth_cells,53598
gedrite_sec_133mhz,timed_endpoints,39840
gedrite_sec_133mhz,wire_length_um,4.75036e+06
gedrite_sec_compact,bench_kalman_update_cycles,28
gedrite_sec_compact,bench_lanes,3
gedrite_sec_compact,bench_shot_latency_cycles,18
gedrite_sec_compact,bench_shot_rate_mshot_s,30.001
gedrite_sec_compact,cell_area_um2,1.15706e+06
gedrite_sec_compact,core_area_um2,2.93962e+06
gedrite_sec_compact,die_area_um2,2.99988e+06
gedrite_sec_compact,excepted_endpoints,188
gedrite_sec_compact,exceptions,12
gedrite_sec_compact,hold_slack_ns,0.101423
gedrite_sec_compact,max_delays_ns,8.333
gedrite_sec_compact,period_ns,8.333
gedrite_sec_compact,power_mw,43.8757
gedrite_sec_compact,setup_slack_ns,0.342895
gedrite_sec_compact,shot_rate_per_lane_mshot_s,10.0003
gedrite_sec_compact,synth_cells,52862
gedrite_sec_compact,timed_endpoints,39830
gedrite_sec_compact,wire_length_um,4.26694e+06
gedrite_sec_four_lanes,bench_kalman_update_cycles,28
gedrite_sec_four_lanes,bench_lanes,4
gedrite_sec_four_lanes,bench_shot_latency_cycles,18
gedrite_sec_four_lanes,bench_shot_rate_mshot_s,40.002
gedrite_sec_four_lanes,cell_area_um2,1.22639e+06
gedrite_sec_four_lanes,core_area_um2,3.49717e+06
gedrite_sec_four_lanes,die_area_um2,3.56282e+06
gedrite_sec_four_lanes,excepted_endpoints,188
gedrite_sec_four_lanes,exceptions,12
gedrite_sec_four_lanes,hold_slack_ns,0.083411
gedrite_sec_four_lanes,max_delays_ns,8.333
gedrite_sec_four_lanes,period_ns,8.333
gedrite_sec_four_lanes,power_mw,54.6899
gedrite_sec_four_lanes,setup_slack_ns,0.72402
gedrite_sec_four_lanes,shot_rate_per_lane_mshot_s,10.0005
gedrite_sec_four_lanes,synth_cells,55626
gedrite_sec_four_lanes,timed_endpoints,42343
gedrite_sec_four_lanes,wire_length_um,4.83305e+06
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
gedrite_sec_queue_reset,bench_kalman_update_cycles,28
gedrite_sec_queue_reset,bench_lanes,3
gedrite_sec_queue_reset,bench_shot_latency_cycles,18
gedrite_sec_queue_reset,bench_shot_rate_mshot_s,30.001
gedrite_sec_queue_reset,cell_area_um2,1.15566e+06
gedrite_sec_queue_reset,core_area_um2,3.49717e+06
gedrite_sec_queue_reset,die_area_um2,3.56282e+06
gedrite_sec_queue_reset,excepted_endpoints,188
gedrite_sec_queue_reset,exceptions,12
gedrite_sec_queue_reset,hold_slack_ns,0.09912
gedrite_sec_queue_reset,max_delays_ns,8.333
gedrite_sec_queue_reset,period_ns,8.333
gedrite_sec_queue_reset,power_mw,44.2694
gedrite_sec_queue_reset,setup_slack_ns,0.633156
gedrite_sec_queue_reset,shot_rate_per_lane_mshot_s,10.0003
gedrite_sec_queue_reset,synth_cells,52862
gedrite_sec_queue_reset,timed_endpoints,39834
gedrite_sec_queue_reset,wire_length_um,4.74122e+06
