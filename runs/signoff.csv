name,figure,value
edt_lane,bench_latency_cycles,14
edt_lane,bench_pixels_per_cycle,8
edt_lane,cell_area_um2,263074
edt_lane,core_area_um2,526987
edt_lane,die_area_um2,539091
edt_lane,excepted_endpoints,5076
edt_lane,exceptions,24
edt_lane,hold_slack_ns,0.055598
edt_lane,max_delays_ns,12
edt_lane,period_ns,12
edt_lane,power_mw,12.6813
edt_lane,setup_slack_ns,0.476666
edt_lane,synth_cells,26361
edt_lane,timed_endpoints,18530
edt_lane,wire_length_um,1.18887e+06
edt_lane_2,bench_latency_cycles,14
edt_lane_2,bench_pixels_per_cycle,8
edt_lane_2,cell_area_um2,260834
edt_lane_2,core_area_um2,526987
edt_lane_2,die_area_um2,539091
edt_lane_2,excepted_endpoints,5152
edt_lane_2,exceptions,24
edt_lane_2,hold_slack_ns,-0.048794
edt_lane_2,max_delays_ns,12
edt_lane_2,period_ns,12
edt_lane_2,power_mw,11.3739
edt_lane_2,setup_slack_ns,0.653114
edt_lane_2,synth_cells,26382
edt_lane_2,timed_endpoints,18602
edt_lane_2,wire_length_um,1.20362e+06
edt_lane_class_three,bench_latency_cycles,14
edt_lane_class_three,bench_pixels_per_cycle,8
edt_lane_class_three,cell_area_um2,264236
edt_lane_class_three,cells_changed,137
edt_lane_class_three,core_area_um2,526987
edt_lane_class_three,die_area_um2,539091
edt_lane_class_three,excepted_endpoints,5148
edt_lane_class_three,exceptions,24
edt_lane_class_three,hold_slack_ns,0.046588
edt_lane_class_three,max_delays_ns,12
edt_lane_class_three,period_ns,12
edt_lane_class_three,power_mw,12.6521
edt_lane_class_three,setup_slack_ns,0.451885
edt_lane_class_three,synth_cells,26648
edt_lane_class_three,timed_endpoints,18598
edt_lane_class_three,wire_length_um,1.22069e+06
edt_lane_mask,bench_latency_cycles,14
edt_lane_mask,bench_pixels_per_cycle,8
edt_lane_mask,cell_area_um2,264236
edt_lane_mask,cells_changed,0
edt_lane_mask,core_area_um2,526987
edt_lane_mask,die_area_um2,539091
edt_lane_mask,excepted_endpoints,5152
edt_lane_mask,exceptions,24
edt_lane_mask,hold_slack_ns,0.047174
edt_lane_mask,max_delays_ns,12
edt_lane_mask,period_ns,12
edt_lane_mask,power_mw,12.6484
edt_lane_mask,setup_slack_ns,0.461641
edt_lane_mask,synth_cells,26382
edt_lane_mask,timed_endpoints,18602
edt_lane_mask,wire_length_um,1.22252e+06
edt_tile,bench_latency_cycles,14
edt_tile,bench_pixels_per_cycle,8
edt_tile,cell_area_um2,112046
edt_tile,core_area_um2,4.88009e+06
edt_tile,die_area_um2,5.01203e+06
edt_tile,excepted_endpoints,174
edt_tile,exceptions,30
edt_tile,hold_slack_ns,0.121605
edt_tile,max_delays_ns,12
edt_tile,period_ns,12
edt_tile,power_mw,101.882
edt_tile,setup_slack_ns,0.135261
edt_tile,synth_cells,8472
edt_tile,timed_endpoints,7692
edt_tile,wire_length_um,927868
edt_tile_lane_mask,bench_latency_cycles,14
edt_tile_lane_mask,bench_pixels_per_cycle,8
edt_tile_lane_mask,cell_area_um2,109699
edt_tile_lane_mask,core_area_um2,4.88009e+06
edt_tile_lane_mask,die_area_um2,5.01203e+06
edt_tile_lane_mask,excepted_endpoints,174
edt_tile_lane_mask,exceptions,30
edt_tile_lane_mask,hold_slack_ns,0.121534
edt_tile_lane_mask,max_delays_ns,12
edt_tile_lane_mask,period_ns,12
edt_tile_lane_mask,power_mw,102.051
edt_tile_lane_mask,setup_slack_ns,1.14638
edt_tile_lane_mask,synth_cells,8312
edt_tile_lane_mask,timed_endpoints,7692
edt_tile_lane_mask,wire_length_um,924386
