name,figure,value
pss_lane,bench_latency_cycles,12
pss_lane,bench_mbist_cycles,8715
pss_lane,bench_peak_from_ns,2343
pss_lane,bench_peak_to_ns,18542.8
pss_lane,bench_resampler_columns,16
pss_lane,bench_row_cycles,64
pss_lane,cell_area_um2,3427.51
pss_lane,core_area_um2,17395.2
pss_lane,die_area_um2,18586.6
pss_lane,excepted_endpoints,27
pss_lane,exceptions,8
pss_lane,hold_slack_ns,0.008745
pss_lane,period_ns,0.909
pss_lane,power_mw,38.5489
pss_lane,setup_slack_ns,0
pss_lane,synth_cells,18920
pss_lane,timed_endpoints,33047
pss_lane,wire_length_um,189606
pss_top,bench_latency_cycles,12
pss_top,bench_mbist_cycles,8715
pss_top,bench_peak_from_ns,2343
pss_top,bench_peak_to_ns,18542.8
pss_top,bench_resampler_columns,16
pss_top,bench_row_cycles,64
pss_top,cell_area_um2,5526.17
pss_top,core_area_um2,216799
pss_top,die_area_um2,219077
pss_top,excepted_endpoints,3530
pss_top,exceptions,15
pss_top,hold_slack_ns,0.009897
pss_top,max_delays_ns,50.909
pss_top,period_ns,0.909
pss_top,power_mw,320.663
pss_top,row_rate_product,1024
pss_top,setup_slack_ns,0.016036
pss_top,synth_cells,21322
pss_top,timed_endpoints,58427
pss_top,wire_length_um,880578
pss_top_eco,bench_latency_cycles,12
pss_top_eco,bench_mbist_cycles,8715
pss_top_eco,bench_peak_from_ns,2343
pss_top_eco,bench_peak_to_ns,18542.8
pss_top_eco,bench_resampler_columns,16
pss_top_eco,bench_row_cycles,64
pss_top_eco,cell_area_um2,5550.56
pss_top_eco,core_area_um2,216799
pss_top_eco,die_area_um2,219077
pss_top_eco,excepted_endpoints,3694
pss_top_eco,exceptions,15
pss_top_eco,hold_slack_ns,0.00802
pss_top_eco,max_delays_ns,50.909
pss_top_eco,period_ns,0.909
pss_top_eco,power_mw,320.833
pss_top_eco,row_rate_product,1024
pss_top_eco,setup_slack_ns,0.015126
pss_top_eco,synth_cells,21374
pss_top_eco,timed_endpoints,58841
pss_top_eco,wire_length_um,902013
