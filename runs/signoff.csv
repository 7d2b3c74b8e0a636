name,figure,value
mistley_tme,bench_cycles_per_hop,145.78
mistley_tme,bench_turnaround_cycles,9
mistley_tme,cell_area_um2,6475.08
mistley_tme,core_area_um2,25231.6
mistley_tme,die_area_um2,25964.1
mistley_tme,excepted_endpoints,0
mistley_tme,exceptions,2
mistley_tme,hold_slack_ns,0.005692
mistley_tme,period_ns,0.941
mistley_tme,power_mw,72.1024
mistley_tme,setup_slack_ns,0.018479
mistley_tme,synth_cells,38962
mistley_tme,timed_endpoints,27132
mistley_tme,wire_length_um,294172
