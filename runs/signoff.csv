name,figure,value
lhotse_hme,bench_block_interval_cycles,80
lhotse_hme,bench_cycles,6958
lhotse_hme,bench_lanes,8
lhotse_hme,bench_latency_cycles,312
lhotse_hme,cell_area_um2,29815.3
lhotse_hme,core_area_um2,72331.6
lhotse_hme,die_area_um2,73562.7
lhotse_hme,excepted_endpoints,576
lhotse_hme,exceptions,15
lhotse_hme,hold_slack_ns,-0.0318
lhotse_hme,interval_over_coarse_search_cycles,9.875
lhotse_hme,latency_over_four_intervals_cycles,-8
lhotse_hme,max_delays_ns,0.47
lhotse_hme,period_ns,0.941
lhotse_hme,power_mw,136.469
lhotse_hme,setup_slack_ns,-0.030646
lhotse_hme,synth_cells,186781
lhotse_hme,timed_endpoints,186216
lhotse_hme,wire_length_um,1.6339e+06
