name,figure,value
archerfish_cpm,bench_symbol_cycles,49152
archerfish_cpm,bench_window_from_ns,39090
archerfish_cpm,bench_window_to_ns,235501
archerfish_cpm,cell_area_um2,13415
archerfish_cpm,core_area_um2,72437.6
archerfish_cpm,die_area_um2,79366.8
archerfish_cpm,excepted_endpoints,1172
archerfish_cpm,exceptions,10
archerfish_cpm,hold_slack_ns,0.007858
archerfish_cpm,max_delays_ns,7.6667
archerfish_cpm,period_ns,0.6667
archerfish_cpm,power_mw,155.413
archerfish_cpm,setup_slack_ns,0.006373
archerfish_cpm,synth_cells,75866
archerfish_cpm,timed_endpoints,61528
archerfish_cpm,wire_length_um,670610
