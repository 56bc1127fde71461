name,figure,value
ogd,bench_cycles,39265
ogd,bench_nodes_per_kcycle,484
ogd,cell_area_um2,11694.6
ogd,core_area_um2,46889.6
ogd,die_area_um2,47829.7
ogd,excepted_endpoints,362
ogd,exceptions,12
ogd,hold_slack_ns,0.006545
ogd,max_delays_ns,11.3
ogd,period_ns,1.3
ogd,power_mw,89.8829
ogd,setup_slack_ns,0.045904
ogd,synth_cells,82575
ogd,timed_endpoints,58281
ogd,wire_length_um,487437
ogd_eco,bench_cycles,39265
ogd_eco,bench_nodes_per_kcycle,484
ogd_eco,cell_area_um2,11697
ogd_eco,core_area_um2,46889.6
ogd_eco,die_area_um2,47829.7
ogd_eco,excepted_endpoints,362
ogd_eco,exceptions,12
ogd_eco,hold_slack_ns,0.008031
ogd_eco,max_delays_ns,11.25
ogd_eco,period_ns,1.25
ogd_eco,power_mw,91.9527
ogd_eco,setup_slack_ns,0.025583
ogd_eco,synth_cells,82575
ogd_eco,timed_endpoints,58281
ogd_eco,wire_length_um,487479
ogd_eco_833,bench_cycles,39265
ogd_eco_833,bench_nodes_per_kcycle,484
ogd_eco_833,cell_area_um2,11697.3
ogd_eco_833,core_area_um2,46889.6
ogd_eco_833,die_area_um2,47829.7
ogd_eco_833,excepted_endpoints,362
ogd_eco_833,exceptions,12
ogd_eco_833,hold_slack_ns,0.008031
ogd_eco_833,max_delays_ns,11.2
ogd_eco_833,period_ns,1.2
ogd_eco_833,power_mw,94.1963
ogd_eco_833,setup_slack_ns,0.009285
ogd_eco_833,synth_cells,82575
ogd_eco_833,timed_endpoints,58281
ogd_eco_833,wire_length_um,487479
