name,figure,value
dfe_tile,cell_area_um2,3128.04
dfe_tile,core_area_um2,5183.71
dfe_tile,die_area_um2,5506.34
dfe_tile,excepted_endpoints,0
dfe_tile,exceptions,2
dfe_tile,hold_slack_ns,0.008027
dfe_tile,period_ns,1
dfe_tile,power_mw,9.37418
dfe_tile,setup_slack_ns,0.01151
dfe_tile,synth_cells,21398
dfe_tile,timed_endpoints,11702
dfe_tile,wire_length_um,96590.6
