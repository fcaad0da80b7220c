name,figure,value
archerfish_cpm,bench_symbol_cycles,49152
archerfish_cpm,bench_window_from_ns,39090
archerfish_cpm,bench_window_to_ns,235501
archerfish_cpm,cell_area_um2,12014.8
archerfish_cpm,core_area_um2,70922.8
archerfish_cpm,die_area_um2,77826.1
archerfish_cpm,excepted_endpoints,10
archerfish_cpm,exceptions,7
archerfish_cpm,hold_slack_ns,0.003972
archerfish_cpm,max_delays_ns,0.6667
archerfish_cpm,period_ns,0.6667
archerfish_cpm,power_mw,159.711
archerfish_cpm,setup_slack_ns,0.010511
archerfish_cpm,synth_cells,68672
archerfish_cpm,timed_endpoints,73812
archerfish_cpm,wire_length_um,645191
archerfish_cpm_1600mhz,bench_symbol_cycles,49152
archerfish_cpm_1600mhz,bench_window_from_ns,36742
archerfish_cpm_1600mhz,bench_window_to_ns,221357
archerfish_cpm_1600mhz,cell_area_um2,12308.4
archerfish_cpm_1600mhz,core_area_um2,70922.8
archerfish_cpm_1600mhz,die_area_um2,77826.1
archerfish_cpm_1600mhz,excepted_endpoints,8
archerfish_cpm_1600mhz,exceptions,7
archerfish_cpm_1600mhz,hold_slack_ns,0.010738
archerfish_cpm_1600mhz,max_delays_ns,0.625
archerfish_cpm_1600mhz,period_ns,0.625
archerfish_cpm_1600mhz,power_mw,168.821
archerfish_cpm_1600mhz,setup_slack_ns,0.00875
archerfish_cpm_1600mhz,synth_cells,71150
archerfish_cpm_1600mhz,timed_endpoints,73811
archerfish_cpm_1600mhz,wire_length_um,650284
archerfish_cpm_eco1,bench_symbol_cycles,49152
archerfish_cpm_eco1,bench_window_from_ns,39090
archerfish_cpm_eco1,bench_window_to_ns,235501
archerfish_cpm_eco1,cell_area_um2,11852.9
archerfish_cpm_eco1,core_area_um2,70922.8
archerfish_cpm_eco1,die_area_um2,77826.1
archerfish_cpm_eco1,excepted_endpoints,1324
archerfish_cpm_eco1,exceptions,9
archerfish_cpm_eco1,hold_slack_ns,0.003463
archerfish_cpm_eco1,max_delays_ns,7.6667
archerfish_cpm_eco1,period_ns,0.6667
archerfish_cpm_eco1,power_mw,158.695
archerfish_cpm_eco1,setup_slack_ns,0.011516
archerfish_cpm_eco1,synth_cells,68342
archerfish_cpm_eco1,timed_endpoints,73138
archerfish_cpm_eco1,wire_length_um,646399
archerfish_cpm_rect,bench_symbol_cycles,49152
archerfish_cpm_rect,bench_window_from_ns,39090
archerfish_cpm_rect,bench_window_to_ns,235501
archerfish_cpm_rect,cell_area_um2,11955.4
archerfish_cpm_rect,core_area_um2,57157.2
archerfish_cpm_rect,die_area_um2,59270.1
archerfish_cpm_rect,excepted_endpoints,10
archerfish_cpm_rect,exceptions,7
archerfish_cpm_rect,hold_slack_ns,0.003789
archerfish_cpm_rect,max_delays_ns,0.6667
archerfish_cpm_rect,period_ns,0.6667
archerfish_cpm_rect,power_mw,158.632
archerfish_cpm_rect,setup_slack_ns,0.009509
archerfish_cpm_rect,synth_cells,68672
archerfish_cpm_rect,timed_endpoints,73812
archerfish_cpm_rect,wire_length_um,667550
archerfish_cpm_widemem,bench_symbol_cycles,49152
archerfish_cpm_widemem,bench_window_from_ns,39090
archerfish_cpm_widemem,bench_window_to_ns,235501
archerfish_cpm_widemem,cell_area_um2,12095.2
archerfish_cpm_widemem,core_area_um2,66746.9
archerfish_cpm_widemem,die_area_um2,77826.1
archerfish_cpm_widemem,excepted_endpoints,8
archerfish_cpm_widemem,exceptions,7
archerfish_cpm_widemem,hold_slack_ns,0.004219
archerfish_cpm_widemem,max_delays_ns,0.6667
archerfish_cpm_widemem,period_ns,0.6667
archerfish_cpm_widemem,power_mw,124.896
archerfish_cpm_widemem,setup_slack_ns,0.009066
archerfish_cpm_widemem,synth_cells,69537
archerfish_cpm_widemem,timed_endpoints,74222
archerfish_cpm_widemem,wire_length_um,661466
