name,figure,value
mimodet,bench_latency_cycles,182
mimodet,bench_loaded_latency_cycles,253
mimodet,bench_multipliers,8
mimodet,bench_re_rate_mres,47.76
mimodet,bench_window_end_ns,19560
mimodet,bench_window_start_ns,6160
mimodet,cell_area_um2,5105.99
mimodet,core_area_um2,160427
mimodet,die_area_um2,162363
mimodet,excepted_endpoints,576
mimodet,exceptions,9
mimodet,hold_slack_ns,0.011665
mimodet,latency_against_plan,614
mimodet,max_delays_ns,1.16
mimodet,period_ns,1.16257
mimodet,planned_rate_by_interval,3438.72
mimodet,power_mw,209.919
mimodet,setup_slack_ns,0.008732
mimodet,synth_cells,26426
mimodet,timed_endpoints,23668
mimodet,wire_length_um,384846
mimodet_lane,bench_lane_interval_cycles,72
mimodet_lane,bench_lane_latency_cycles,166
mimodet_lane,cell_area_um2,10341.2
mimodet_lane,core_area_um2,22820.6
mimodet_lane,die_area_um2,23497.2
mimodet_lane,excepted_endpoints,0
mimodet_lane,exceptions,4
mimodet_lane,hold_slack_ns,0.007927
mimodet_lane,period_ns,1.16257
mimodet_lane,power_mw,42.2821
mimodet_lane,setup_slack_ns,0.016054
mimodet_lane,synth_cells,76820
mimodet_lane,timed_endpoints,34492
mimodet_lane,wire_length_um,500444
