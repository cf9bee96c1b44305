name,figure,value
pss_lane,bench_latency_cycles,12
pss_lane,bench_mbist_cycles,8715
pss_lane,bench_resampler_columns,16
pss_lane,bench_row_cycles,64
pss_lane,cell_area_um2,3427.51
pss_lane,core_area_um2,17395.2
pss_lane,die_area_um2,18586.6
pss_lane,excepted_endpoints,27
pss_lane,exceptions,8
pss_lane,hold_slack_ns,0.008745
pss_lane,period_ns,0.909
pss_lane,power_mw,34.1363
pss_lane,setup_slack_ns,0
pss_lane,synth_cells,18920
pss_lane,timed_endpoints,33047
pss_lane,wire_length_um,189606
