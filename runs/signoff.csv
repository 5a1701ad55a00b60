name,figure,value
ids_lane,bench_read_beats,4896
ids_lane,bench_search_cycles,556
ids_lane,bench_write_beats,4176
ids_lane,cell_area_um2,18534.9
ids_lane,core_area_um2,38738.5
ids_lane,die_area_um2,39666.5
ids_lane,excepted_endpoints,66
ids_lane,exceptions,12
ids_lane,hold_slack_ns,0.002968
ids_lane,max_delays_ns,0.6734
ids_lane,period_ns,0.6734
ids_lane,power_mw,162.802
ids_lane,setup_slack_ns,0.025257
ids_lane,synth_cells,102599
ids_lane,timed_endpoints,103408
ids_lane,wire_length_um,825941
ids_top,bench_axi_read_beats,4992
ids_top,bench_axi_write_beats,6848
ids_top,bench_search_cycles,556
ids_top,bench_stale_read_beats,512
ids_top,bench_zero_strobe_beats,15
ids_top,cell_area_um2,6662.97
ids_top,core_area_um2,530186
ids_top,die_area_um2,534112
ids_top,excepted_endpoints,1262
ids_top,exceptions,25
ids_top,hold_slack_ns,0.007717
ids_top,max_delays_ns,0.6734
ids_top,period_ns,0.6734
ids_top,power_mw,1430.99
ids_top,setup_slack_ns,0.014381
ids_top,synth_cells,24908
ids_top,timed_endpoints,39321
ids_top,wire_length_um,1.02535e+06
