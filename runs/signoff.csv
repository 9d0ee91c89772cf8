name,figure,value
dfe_tile,cell_area_um2,2933.35
dfe_tile,core_area_um2,5183.71
dfe_tile,die_area_um2,5506.34
dfe_tile,excepted_endpoints,0
dfe_tile,exceptions,1
dfe_tile,hold_slack_ns,0.005925
dfe_tile,period_ns,1
dfe_tile,power_mw,7.70059
dfe_tile,setup_slack_ns,0.030748
dfe_tile,synth_cells,18787
dfe_tile,timed_endpoints,14632
dfe_tile,wire_length_um,83958.7
dfe_top,bench_cycles,17484
dfe_top,bench_rows_per_kcycle,468.75
dfe_top,bench_window_end_ns,6761.5
dfe_top,bench_window_start_ns,873.5
dfe_top,cell_area_um2,4296.61
dfe_top,core_area_um2,89616.8
dfe_top,die_area_um2,89616.8
dfe_top,excepted_endpoints,10162
dfe_top,exceptions,19
dfe_top,hold_slack_ns,0.007929
dfe_top,max_delays_ns,11
dfe_top,multicycles,19
dfe_top,period_ns,1
dfe_top,power_mw,150.166
dfe_top,setup_slack_ns,0.040245
dfe_top,synth_cells,20118
dfe_top,timed_endpoints,34857
dfe_top,wire_length_um,643764
dfe_top_low_water,bench_cycles,17484
dfe_top_low_water,bench_rows_per_kcycle,468.75
dfe_top_low_water,bench_window_end_ns,6761.5
dfe_top_low_water,bench_window_start_ns,873.5
dfe_top_low_water,cell_area_um2,4648.12
dfe_top_low_water,core_area_um2,89616.8
dfe_top_low_water,die_area_um2,89616.8
dfe_top_low_water,excepted_endpoints,388
dfe_top_low_water,exceptions,20
dfe_top_low_water,hold_slack_ns,0.009596
dfe_top_low_water,max_delays_ns,11
dfe_top_low_water,multicycles,19
dfe_top_low_water,period_ns,1
dfe_top_low_water,power_mw,206.667
dfe_top_low_water,setup_slack_ns,0.013406
dfe_top_low_water,synth_cells,22533
dfe_top_low_water,timed_endpoints,29758
dfe_top_low_water,wire_length_um,667982
