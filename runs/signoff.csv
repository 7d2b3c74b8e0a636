name,figure,value
mistley_tme,bench_cycles_per_hop,145.78
mistley_tme,bench_turnaround_cycles,9
mistley_tme,cell_area_um2,6395.53
mistley_tme,core_area_um2,25231.6
mistley_tme,die_area_um2,25964.1
mistley_tme,excepted_endpoints,0
mistley_tme,exceptions,2
mistley_tme,hold_slack_ns,0.009625
mistley_tme,period_ns,0.941
mistley_tme,power_mw,69.5109
mistley_tme,setup_slack_ns,0.015983
mistley_tme,synth_cells,38962
mistley_tme,timed_endpoints,27132
mistley_tme,wire_length_um,292682
mistley_tme_1250,bench_cycles_per_hop,145.78
mistley_tme_1250,bench_turnaround_cycles,9
mistley_tme_1250,cell_area_um2,6584.5
mistley_tme_1250,core_area_um2,25231.6
mistley_tme_1250,die_area_um2,25964.1
mistley_tme_1250,excepted_endpoints,0
mistley_tme_1250,exceptions,2
mistley_tme_1250,hold_slack_ns,0.008275
mistley_tme_1250,period_ns,0.8
mistley_tme_1250,power_mw,82.1192
mistley_tme_1250,setup_slack_ns,0.007994
mistley_tme_1250,synth_cells,39009
mistley_tme_1250,timed_endpoints,27136
mistley_tme_1250,wire_length_um,302499
mistley_tme_eco1,bench_cycles_per_hop,145.78
mistley_tme_eco1,bench_turnaround_cycles,9
mistley_tme_eco1,cell_area_um2,6396.58
mistley_tme_eco1,core_area_um2,25231.6
mistley_tme_eco1,die_area_um2,25964.1
mistley_tme_eco1,excepted_endpoints,0
mistley_tme_eco1,exceptions,2
mistley_tme_eco1,hold_slack_ns,0.012363
mistley_tme_eco1,period_ns,0.941
mistley_tme_eco1,power_mw,68.9522
mistley_tme_eco1,setup_slack_ns,0.010684
mistley_tme_eco1,synth_cells,39009
mistley_tme_eco1,timed_endpoints,27136
mistley_tme_eco1,wire_length_um,292750
mistley_tme_eco2,bench_cycles_per_hop,145.78
mistley_tme_eco2,bench_turnaround_cycles,9
mistley_tme_eco2,cell_area_um2,6396.58
mistley_tme_eco2,core_area_um2,25231.6
mistley_tme_eco2,die_area_um2,25964.1
mistley_tme_eco2,excepted_endpoints,0
mistley_tme_eco2,exceptions,2
mistley_tme_eco2,hold_slack_ns,0.012363
mistley_tme_eco2,period_ns,0.941
mistley_tme_eco2,power_mw,68.951
mistley_tme_eco2,setup_slack_ns,0.010544
mistley_tme_eco2,synth_cells,39009
mistley_tme_eco2,timed_endpoints,27136
mistley_tme_eco2,wire_length_um,293149
mistley_tme_recovered,bench_cycles_per_hop,145.78
mistley_tme_recovered,bench_turnaround_cycles,9
mistley_tme_recovered,cell_area_um2,6395.53
mistley_tme_recovered,core_area_um2,25231.6
mistley_tme_recovered,die_area_um2,25964.1
mistley_tme_recovered,excepted_endpoints,0
mistley_tme_recovered,exceptions,2
mistley_tme_recovered,hold_slack_ns,0.012284
mistley_tme_recovered,period_ns,0.941
mistley_tme_recovered,power_mw,68.9507
mistley_tme_recovered,setup_slack_ns,0.013911
mistley_tme_recovered,synth_cells,38962
mistley_tme_recovered,timed_endpoints,27132
mistley_tme_recovered,wire_length_um,292682
