name,figure,value
archerfish_cpm,bench_symbol_cycles,49152
archerfish_cpm,bench_window_from_ns,39090
archerfish_cpm,bench_window_to_ns,235501
archerfish_cpm,cell_area_um2,11780.3
archerfish_cpm,core_area_um2,70922.8
archerfish_cpm,die_area_um2,77826.1
archerfish_cpm,excepted_endpoints,1324
archerfish_cpm,exceptions,9
archerfish_cpm,hold_slack_ns,0.006688
archerfish_cpm,max_delays_ns,7.6667
archerfish_cpm,period_ns,0.6667
archerfish_cpm,power_mw,158.266
archerfish_cpm,setup_slack_ns,0.009775
archerfish_cpm,synth_cells,68272
archerfish_cpm,timed_endpoints,73138
archerfish_cpm,wire_length_um,637792
