name,figure,value
rename_tile,bench_cycles,1267
rename_tile,bench_group_rate_pct,100
rename_tile,cell_area_um2,2547.24
rename_tile,core_area_um2,4413.66
rename_tile,die_area_um2,4723.92
rename_tile,excepted_endpoints,0
rename_tile,exceptions,2
rename_tile,hold_slack_ns,0.010671
rename_tile,period_ns,1.111
rename_tile,power_mw,5.57741
rename_tile,setup_slack_ns,0.04515
rename_tile,synth_cells,15948
rename_tile,timed_endpoints,11280
rename_tile,wire_length_um,141870
rename_unit,bench_cycles,1267
rename_unit,bench_group_rate_pct,100
rename_unit,cell_area_um2,7088.39
rename_unit,core_area_um2,86052.3
rename_unit,die_area_um2,87452
rename_unit,excepted_endpoints,8
rename_unit,exceptions,10
rename_unit,hold_slack_ns,0.004922
rename_unit,max_delays_ns,1.111
rename_unit,period_ns,1.111
rename_unit,power_mw,74.4187
rename_unit,setup_slack_ns,0.000231
rename_unit,synth_cells,38318
rename_unit,timed_endpoints,33344
rename_unit,wire_length_um,1.10796e+06
