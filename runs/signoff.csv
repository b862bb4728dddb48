name,figure,value
hdec_lane,bench_idle_end_ns,3625.34
hdec_lane,bench_idle_start_ns,1807.34
hdec_lane,bench_latency_cycles,11
hdec_lane,bench_peak_end_ns,9364.77
hdec_lane,bench_peak_start_ns,7016.82
hdec_lane,bench_requests_per_ns,4.4004
hdec_lane,cell_area_um2,3731.94
hdec_lane,core_area_um2,11472.1
hdec_lane,die_area_um2,11950.2
hdec_lane,excepted_endpoints,0
hdec_lane,exceptions,2
hdec_lane,hold_slack_ns,0.006068
hdec_lane,period_ns,0.909
hdec_lane,power_mw,18.6452
hdec_lane,setup_slack_ns,0.02909
hdec_lane,synth_cells,22069
hdec_lane,timed_endpoints,23909
hdec_lane,wire_length_um,144841
quezon_hdec,bench_idle_end_ns,3625.34
quezon_hdec,bench_idle_start_ns,1807.34
quezon_hdec,bench_latency_cycles,11
quezon_hdec,bench_peak_end_ns,9364.77
quezon_hdec,bench_peak_start_ns,7016.82
quezon_hdec,bench_requests_per_ns,4.4004
quezon_hdec,cell_area_um2,5682.18
quezon_hdec,core_area_um2,79758.4
quezon_hdec,die_area_um2,82285.6
quezon_hdec,excepted_endpoints,352
quezon_hdec,exceptions,7
quezon_hdec,hold_slack_ns,0.002906
quezon_hdec,max_delays_ns,10.909
quezon_hdec,period_ns,0.909
quezon_hdec,power_mw,91.6099
quezon_hdec,setup_slack_ns,0.027769
quezon_hdec,synth_cells,26029
quezon_hdec,timed_endpoints,43445
quezon_hdec,wire_length_um,379711
