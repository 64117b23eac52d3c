name,figure,value
egt_tile,bench_hits_per_cycle,8
egt_tile,bench_latency_cycles,19
egt_tile,bench_tags_per_cycle,4
egt_tile,cell_area_um2,4390.37
egt_tile,core_area_um2,7011.81
egt_tile,die_area_um2,7399.76
egt_tile,excepted_endpoints,0
egt_tile,exceptions,4
egt_tile,hold_slack_ns,0.010293
egt_tile,period_ns,0.941
egt_tile,power_mw,8.63257
egt_tile,setup_slack_ns,0.076426
egt_tile,synth_cells,25320
egt_tile,timed_endpoints,59294
egt_tile,wire_length_um,149226
egt_tile_1125,bench_hits_per_cycle,8
egt_tile_1125,bench_latency_cycles,19
egt_tile_1125,bench_tags_per_cycle,4
egt_tile_1125,cell_area_um2,4390.37
egt_tile_1125,core_area_um2,7011.81
egt_tile_1125,die_area_um2,7399.76
egt_tile_1125,excepted_endpoints,0
egt_tile_1125,exceptions,4
egt_tile_1125,hold_slack_ns,0.010293
egt_tile_1125,period_ns,0.888
egt_tile_1125,power_mw,9.23718
egt_tile_1125,setup_slack_ns,0.023426
egt_tile_1125,synth_cells,25320
egt_tile_1125,timed_endpoints,59294
egt_tile_1125,wire_length_um,149226
egt_top,bench_hits_per_cycle,8
egt_top,bench_lane_off_hits_per_cycle,7
egt_top,bench_lane_off_latency_cycles,19
egt_top,bench_lane_off_tags_per_cycle,4
egt_top,bench_latency_cycles,19
egt_top,bench_tags_per_cycle,4
egt_top,cell_area_um2,5603.98
egt_top,core_area_um2,96298.1
egt_top,die_area_um2,101844
egt_top,excepted_endpoints,3492
egt_top,exceptions,17
egt_top,hold_slack_ns,0.008708
egt_top,max_delays_ns,52.823
egt_top,period_ns,0.941
egt_top,power_mw,132.724
egt_top,setup_slack_ns,0.0624
egt_top,synth_cells,18337
egt_top,timed_endpoints,102807
egt_top,wire_length_um,683158
egt_top_1125,bench_hits_per_cycle,8
egt_top_1125,bench_lane_off_hits_per_cycle,7
egt_top_1125,bench_lane_off_latency_cycles,19
egt_top_1125,bench_lane_off_tags_per_cycle,4
egt_top_1125,bench_latency_cycles,19
egt_top_1125,bench_tags_per_cycle,4
egt_top_1125,cell_area_um2,5603.98
egt_top_1125,core_area_um2,96298.1
egt_top_1125,die_area_um2,101844
egt_top_1125,excepted_endpoints,3492
egt_top_1125,exceptions,17
egt_top_1125,hold_slack_ns,0.008708
egt_top_1125,max_delays_ns,52.664
egt_top_1125,period_ns,0.888
egt_top_1125,power_mw,141.322
egt_top_1125,setup_slack_ns,0.025385
egt_top_1125,synth_cells,18337
egt_top_1125,timed_endpoints,102807
egt_top_1125,wire_length_um,683158
egt_top_eco1,bench_hits_per_cycle,8
egt_top_eco1,bench_lane_off_hits_per_cycle,7
egt_top_eco1,bench_lane_off_latency_cycles,19
egt_top_eco1,bench_lane_off_tags_per_cycle,4
egt_top_eco1,bench_latency_cycles,19
egt_top_eco1,bench_tags_per_cycle,4
egt_top_eco1,cell_area_um2,6075.6
egt_top_eco1,core_area_um2,96298.1
egt_top_eco1,die_area_um2,101844
egt_top_eco1,excepted_endpoints,3492
egt_top_eco1,exceptions,18
egt_top_eco1,hold_slack_ns,0.008667
egt_top_eco1,max_delays_ns,52.823
egt_top_eco1,period_ns,0.941
egt_top_eco1,power_mw,122.585
egt_top_eco1,setup_slack_ns,0.033564
egt_top_eco1,synth_cells,18431
egt_top_eco1,timed_endpoints,94361
egt_top_eco1,wire_length_um,695923
egt_top_eco2,bench_hits_per_cycle,8
egt_top_eco2,bench_lane_off_hits_per_cycle,7
egt_top_eco2,bench_lane_off_latency_cycles,19
egt_top_eco2,bench_lane_off_tags_per_cycle,4
egt_top_eco2,bench_latency_cycles,19
egt_top_eco2,bench_tags_per_cycle,4
egt_top_eco2,cell_area_um2,6036.76
egt_top_eco2,core_area_um2,96298.1
egt_top_eco2,die_area_um2,101844
egt_top_eco2,excepted_endpoints,3492
egt_top_eco2,exceptions,18
egt_top_eco2,hold_slack_ns,0.009191
egt_top_eco2,max_delays_ns,52.823
egt_top_eco2,period_ns,0.941
egt_top_eco2,power_mw,121.95
egt_top_eco2,setup_slack_ns,0.029287
egt_top_eco2,synth_cells,18476
egt_top_eco2,timed_endpoints,94416
egt_top_eco2,wire_length_um,708643
