name,figure,value
rgc_lane,bench_cycles,7330
rgc_lane,bench_latency_cycles,16
rgc_lane,bench_residuals_per_clock,4
rgc_lane,bench_updates_per_clock,1
rgc_lane,bench_window_end_ns,50040
rgc_lane,bench_window_start_ns,13240
rgc_lane,cell_area_um2,270736
rgc_lane,core_area_um2,1.23334e+06
rgc_lane,die_area_um2,1.25254e+06
rgc_lane,excepted_endpoints,0
rgc_lane,exceptions,6
rgc_lane,hold_slack_ns,0.07319
rgc_lane,period_ns,7.324
rgc_lane,power_mw,52.559
rgc_lane,setup_slack_ns,0.594678
rgc_lane,synth_cells,12323
rgc_lane,timed_endpoints,13491
rgc_lane,wire_length_um,944194
