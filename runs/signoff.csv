name,figure,value
eq_tile,cell_area_um2,4101.12
eq_tile,core_area_um2,6717.62
eq_tile,die_area_um2,7098.21
eq_tile,excepted_endpoints,0
eq_tile,exceptions,2
eq_tile,hold_slack_ns,0.006495
eq_tile,period_ns,0.943
eq_tile,power_mw,12.7376
eq_tile,setup_slack_ns,0.008859
eq_tile,synth_cells,28199
eq_tile,timed_endpoints,14206
eq_tile,wire_length_um,158345
sugarbird_eq,bench_lanes,3
sugarbird_eq,bench_re_interval_cycles,144
sugarbird_eq,cell_area_um2,10456
sugarbird_eq,core_area_um2,116751
sugarbird_eq,die_area_um2,117554
sugarbird_eq,excepted_endpoints,180
sugarbird_eq,exceptions,14
sugarbird_eq,hold_slack_ns,0.004111
sugarbird_eq,max_delays_ns,10.943
sugarbird_eq,period_ns,0.943
sugarbird_eq,power_mw,179.555
sugarbird_eq,re_interval_x_lanes,432
sugarbird_eq,setup_slack_ns,0.018993
sugarbird_eq,synth_cells,53134
sugarbird_eq,timed_endpoints,60394
sugarbird_eq,wire_length_um,830894
