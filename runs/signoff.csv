name,figure,value
mimodet_lane,bench_lane_interval_cycles,72
mimodet_lane,bench_lane_latency_cycles,174
mimodet_lane,cell_area_um2,9730.01
mimodet_lane,core_area_um2,22820.6
mimodet_lane,die_area_um2,23497.2
mimodet_lane,excepted_endpoints,0
mimodet_lane,exceptions,4
mimodet_lane,hold_slack_ns,0.002928
mimodet_lane,period_ns,1.16257
mimodet_lane,power_mw,41.7022
mimodet_lane,setup_slack_ns,0.019895
mimodet_lane,synth_cells,71031
mimodet_lane,timed_endpoints,32542
mimodet_lane,wire_length_um,422289
