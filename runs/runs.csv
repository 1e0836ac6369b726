run,date,commit,level,stage,WNS,TNS,hold WNS,overflow,DRC count,area,utilization
tile_first_placement,2026-12-25,0733d62,edt_tile,place,3.893,0.000,0.027,0.0995,,81253,70.4
tile_first_placement_rerun,2026-12-25,8b679d1,edt_tile,place,3.878,0.000,0.030,0.0991,,80520,70.4
lane_synthesis_mapping_yosys_abc,2026-12-25,7f710db,edt_lane,synth,-0.870,,,,,250801,
lane_synthesis_mapping_abc_area,2026-12-25,7f710db,edt_lane,synth,4.803,0.000,,,,265532,
lane_first_placement,2026-12-25,88f9b22,edt_lane,place,3.280,0.000,0.016,,,262759,39.1
lane_scan_enable_core_input,2026-12-25,0733d62,edt_lane,place,-5.501,-4466.314,0.023,,,260606,45.4
lane_scan_enable_fanout_held,2026-12-25,0733d62,edt_lane,place,2.536,0.000,0.018,,,260853,45.5
lane_scan_enable_fanout_freed,2026-12-25,5b3cca0,edt_lane,place,2.536,0.000,0.018,,,262363,45.7
lane_scan_enable_own_tree,2026-12-25,5b3cca0,edt_lane,place,3.190,0.000,0.016,,,261937,45.6
lane_ci_flow,2026-12-25,5b3cca0,edt_lane,gpl,3.562,0.000,0.015,0.0994,,258522,45.1
lane_placement,2026-12-25,5b3cca0,edt_lane,gpl,3.562,0.000,0.015,0.0994,,258522,45.1
lane_placement,2026-12-25,5b3cca0,edt_lane,place,3.565,0.000,0.015,0.0994,,262218,45.7
lane_placement_grt_estimate,2026-12-25,5b3cca0,edt_lane,place,-1.212,-3.650,0.023,0,,262218,45.7
lane_columns_48_synth,2026-12-25,985ffc7,edt_lane,synth,,,,,,198599,
lane_columns_48,2026-12-25,985ffc7,edt_lane,place,3.755,0.000,0.015,,,232492,45.8
lane_columns_48_grt_estimate,2026-12-25,985ffc7,edt_lane,place,-0.015,-0.015,0.021,0,,232492,45.8
tile_columns_48,2026-12-25,985ffc7,edt_tile,place,3.738,0.000,0.027,,,,
lane_clock_tree,2026-12-25,c713c79,edt_lane,cts,1.899,0.000,0.115,,,259450,50.9
lane_routing_tile_adjustments,2026-12-25,c713c79,edt_lane,grt,,,,1166,,259450,50.9
lane_routing,2026-12-25,c713c79,edt_lane,grt,0.237,0.000,0.090,0,,262028,51.4
lane_routing,2026-12-25,994b539,edt_lane,route,-0.257,-0.257,0.074,0,0,262180,51.4
lane_routed_repair_shared_buffer,2026-12-25,994b539,edt_lane,eco,0.491,0.000,0.038,,0,263051,51.6
lane_routed_repair,2026-12-25,994b539,edt_lane,final,0.477,0.000,0.056,,0,263074,51.6
lane_eco_trial,2026-12-25,908fc17,edt_lane,class_three,0.439,0.000,0.050,,0,264193,51.8
class_three_eco,2026-12-25,f3c9340,edt_lane,class_three,0.452,0.000,0.047,,0,264236,51.8
tile_route_stock_tree,2026-12-25,908fc17,edt_tile,route,-0.368,-0.434,-0.843,0,18,,70.2
tile_route_port_driver,2026-12-25,908fc17,edt_tile,final,0.063,0.000,0.010,0,0,105700,70.2
tile_route_regions,2026-12-25,908fc17,edt_tile,final,2.328,0.000,0.084,0,0,102670,70.1
tile_route_six_regions,2026-12-25,908fc17,edt_tile,final,-1.951,-146.700,-0.489,0,0,107220,70.1
tile_route_hubs,2026-12-25,908fc17,edt_tile,final,2.310,0.000,0.074,0,0,103220,70.1
tile_route_hub_chains,2026-12-25,55ef54a,edt_tile,final,2.218,0.000,0.013,0,0,102880,70.1
tile_route_clock_repair,2026-12-25,55ef54a,edt_tile,eco,2.049,0.000,-0.021,,,,
tile_route_trunk_repeater,2026-12-25,3226d23,edt_tile,final,2.012,0.000,-0.069,0,0,102710,70.1
tile_closure_run9,2026-12-25,f3c9340,edt_tile,final,1.721,0.000,0.004,0,0,104720,70.3
tile_closure_run10,2026-12-25,f3c9340,edt_tile,repair,,,,,,,
tile_closure_run11,2026-12-25,f3c9340,edt_tile,repair,,,,,,,
tile_closure_run12,2026-12-25,f3c9340,edt_tile,final,0.786,0.000,0.105,0,0,108290,70.3
tile_closure_run13,2026-12-25,f3c9340,edt_tile,final,1.951,0.000,0.118,0,0,109550,70.3
tile_closure_run14,2026-12-25,6dbdf35,edt_tile,final,1.325,0.000,0.111,0,0,109000,70.3
tile_closure_run15,2026-12-25,d02c37c,edt_tile,final,1.225,0.000,0.114,0,0,109300,70.3
tile_closure_run16,2026-12-25,a0c81dc,edt_tile,final,1.225,0.000,0.122,0,0,109320,70.3
tile_closure_run17,2026-12-25,7947f57,edt_tile,final,1.213,0.000,0.122,0,0,109400,70.3
tile_closure_run18,2026-12-25,154831c,edt_tile,final,1.146,0.000,0.122,0,0,109700,70.3
lane_mask_eco,2026-12-26,9bd54ab+,edt_lane,lane_mask,0.462,0.000,0.047,,0,264236,51.8
make_signoff_clean_1_1,2026-12-26,09b8a84,edt_tile,final,1.146,0.000,0.122,0,0,109700,70.3
tile_2_first_placement,2026-12-26,26063bb+,edt_tile,place,3.740,0.000,-1.203,0.0993,,82562,69.7
tile_2_first_placement_run1,2026-12-26,26063bb+,edt_tile,grt,0.942,0.000,0.080,0,,105359,70.2
tile_2_first_placement_run2,2026-12-26,26063bb+,edt_tile,grt,0.948,0.000,0.068,0,,106096,70.2
tile_2_first_placement_run3,2026-12-26,26063bb+,edt_tile,grt,1.673,0.000,0.081,0,,106644,70.2
lane_2_run1,2026-12-26,26063bb,edt_lane,final,0.616,0.000,0.076,0,0,259391,50.9
lane_2_run3,2026-12-26,24f18e4,edt_lane,final,0.653,0.000,-0.049,0,0,260834,51.2
lane_2_run4,2026-12-27,3f42426,edt_lane,route,-0.219,-0.482,0.003,0,0,259687,51.0
lane_2_run5,2026-12-27,f92c28f,edt_lane,route,-0.070,-0.088,0.035,0,0,258913,50.8
tile_2_routing_dev_grt,2026-12-27,8535654+,edt_tile,grt,1.384,0.000,0.068,0,,107278,70.2
tile_2_routing_dev_route,2026-12-27,8535654+,edt_tile,route,1.064,0.000,0.046,,0,107519,70.2
tile_2_routing_grt,2026-12-27,8535654+,edt_tile,grt,1.309,0.000,-0.038,0,,109449,70.3
tile_2_routing_route,2026-12-27,8535654+,edt_tile,route,1.032,0.000,0.060,,0,109449,70.3
release_1_2_lane_mask,2026-12-27,e625db4,edt_lane,final,0.462,0.000,0.047,0,0,264236,51.8
release_1_2_tile_run1,2026-12-27,b3e84f7,edt_tile,final,0.470,0.000,0.120,0,0,111830,70.3
release_1_2_tile_run2,2026-12-27,62b2166,edt_tile,final,0.476,0.000,0.119,0,0,111826,70.3
release_1_3_lane,2026-12-28,6e78ab8,edt_lane,final,0.476,0.000,0.057,0,0,263152,51.6
release_1_3_lane_class_three,2026-12-28,6e78ab8,edt_lane,final,0.449,0.000,0.049,0,0,264340,51.8
release_1_3_lane_mask,2026-12-28,6e78ab8,edt_lane,final,0.458,0.000,0.049,0,0,264340,51.8
release_1_3_tile,2026-12-28,6e78ab8,edt_tile,final,-0.013,-0.013,0.120,0,0,112031,70.3
release_1_3_tile_timing,2026-12-28,eff46fe,edt_tile,final,0.135,0.000,0.122,0,0,112046,70.3
