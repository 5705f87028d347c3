name,figure,value
egcf_tile,bench_frame_interval_cycles,28
egcf_tile,bench_latency_cycles,76
egcf_tile,bench_latency_spread_cycles,0
egcf_tile,cell_area_um2,3733.25
egcf_tile,core_area_um2,6614.65
egcf_tile,die_area_um2,6802.44
egcf_tile,excepted_endpoints,2
egcf_tile,exceptions,3
egcf_tile,hold_slack_ns,0.007613
egcf_tile,period_ns,0.891
egcf_tile,power_mw,4.3117
egcf_tile,setup_slack_ns,0.005066
egcf_tile,synth_cells,25887
egcf_tile,timed_endpoints,14310
egcf_tile,wire_length_um,112055
egcf_top,bench_frame_interval_cycles,28
egcf_top,bench_latency_cycles,76
egcf_top,bench_latency_spread_cycles,0
egcf_top,cell_area_um2,4199.94
egcf_top,core_area_um2,104849
egcf_top,die_area_um2,106382
egcf_top,excepted_endpoints,1436
egcf_top,exceptions,12
egcf_top,hold_slack_ns,0.005039
egcf_top,max_delays_ns,0.891
egcf_top,period_ns,0.891
egcf_top,power_mw,129.904
egcf_top,setup_slack_ns,0.005093
egcf_top,synth_cells,19122
egcf_top,timed_endpoints,30028
egcf_top,wire_length_um,525695
egcf_top_1v1,bench_frame_interval_cycles,28
egcf_top_1v1,bench_latency_cycles,76
egcf_top_1v1,bench_latency_spread_cycles,0
egcf_top_1v1,cell_area_um2,4206.69
egcf_top_1v1,core_area_um2,104849
egcf_top_1v1,die_area_um2,106382
egcf_top_1v1,excepted_endpoints,1432
egcf_top_1v1,exceptions,12
egcf_top_1v1,hold_slack_ns,0.005147
egcf_top_1v1,max_delays_ns,0.891
egcf_top_1v1,period_ns,0.891
egcf_top_1v1,power_mw,125.936
egcf_top_1v1,setup_slack_ns,0.008166
egcf_top_1v1,synth_cells,19586
egcf_top_1v1,timed_endpoints,30008
egcf_top_1v1,wire_length_um,523703
