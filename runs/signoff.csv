name,figure,value
tdu_slice,bench_cycles,6603
tdu_slice,bench_quads_per_kcycle,3976
tdu_slice,cell_area_um2,4580.19
tdu_slice,core_area_um2,13907.6
tdu_slice,die_area_um2,14421.8
tdu_slice,excepted_endpoints,0
tdu_slice,exceptions,6
tdu_slice,hold_slack_ns,0.009913
tdu_slice,period_ns,1.25
tdu_slice,power_mw,30.0064
tdu_slice,setup_slack_ns,0.018857
tdu_slice,synth_cells,21446
tdu_slice,timed_endpoints,44889
tdu_slice,wire_length_um,286714
tdu_top,bench_cycles,6603
tdu_top,bench_quads_per_kcycle,3976
tdu_top,cell_area_um2,8294.24
tdu_top,core_area_um2,83234.2
tdu_top,die_area_um2,83234.2
tdu_top,excepted_endpoints,552
tdu_top,exceptions,15
tdu_top,hold_slack_ns,0.013324
tdu_top,max_delays_ns,1.25
tdu_top,period_ns,1.25
tdu_top,power_mw,146.161
tdu_top,setup_slack_ns,0.086098
tdu_top,synth_cells,31985
tdu_top,timed_endpoints,101275
tdu_top,wire_length_um,921569
