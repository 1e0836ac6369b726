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
