name,figure,value
rgc_lane,bench_bist_closed_cycles,5653
rgc_lane,bench_cycles,7379
rgc_lane,bench_latency_cycles,16
rgc_lane,bench_lms_drift_lsb,43
rgc_lane,bench_residuals_per_clock,4
rgc_lane,bench_updates_per_clock,1
rgc_lane,bench_window_end_ns,50040
rgc_lane,bench_window_start_ns,13240
rgc_lane,bench_workload_crest_factor,4.011
rgc_lane,bench_workload_peak_lsb,2896.3
rgc_lane,bench_workload_rms_lsb,722
rgc_lane,cell_area_um2,289967
rgc_lane,core_area_um2,1.23334e+06
rgc_lane,die_area_um2,1.25254e+06
rgc_lane,excepted_endpoints,0
rgc_lane,exceptions,6
rgc_lane,hold_slack_ns,0.080693
rgc_lane,period_ns,7.324
rgc_lane,power_mw,68.9487
rgc_lane,setup_slack_ns,0.929339
rgc_lane,synth_cells,12247
rgc_lane,timed_endpoints,13590
rgc_lane,wire_length_um,1.02496e+06
rgc_top,bench_bist_closed_cycles,5653
rgc_top,bench_cycles,7379
rgc_top,bench_latency_cycles,16
rgc_top,bench_lms_drift_lsb,43
rgc_top,bench_residuals_per_clock,4
rgc_top,bench_updates_per_clock,1
rgc_top,bench_window_end_ns,50040
rgc_top,bench_window_start_ns,13240
rgc_top,bench_workload_crest_factor,4.011
rgc_top,bench_workload_peak_lsb,2896.3
rgc_top,bench_workload_rms_lsb,722
rgc_top,cell_area_um2,532242
rgc_top,core_area_um2,1.60052e+06
rgc_top,die_area_um2,7.04743e+06
rgc_top,excepted_endpoints,2970
rgc_top,exceptions,20
rgc_top,hold_slack_ns,0.135279
rgc_top,max_delays_ns,7.3
rgc_top,period_ns,7.324
rgc_top,power_mw,392.957
rgc_top,setup_slack_ns,0.705682
rgc_top,synth_cells,16949
rgc_top,timed_endpoints,34285
rgc_top,wire_length_um,2.89046e+06
