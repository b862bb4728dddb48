name,figure,value
hdec_lane,bench_idle_end_ns,3625.34
hdec_lane,bench_idle_start_ns,1807.34
hdec_lane,bench_latency_cycles,11
hdec_lane,bench_peak_end_ns,9364.77
hdec_lane,bench_peak_start_ns,7016.82
hdec_lane,bench_requests_per_ns,4.4004
hdec_lane,cell_area_um2,3737.32
hdec_lane,core_area_um2,12025
hdec_lane,die_area_um2,12512.5
hdec_lane,excepted_endpoints,0
hdec_lane,exceptions,4
hdec_lane,hold_slack_ns,0.006072
hdec_lane,period_ns,0.909
hdec_lane,power_mw,18.6574
hdec_lane,setup_slack_ns,0.023001
hdec_lane,synth_cells,22069
hdec_lane,timed_endpoints,19222
hdec_lane,wire_length_um,147553
