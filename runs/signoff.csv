name,figure,value
eq_tile,cell_area_um2,4097.69
eq_tile,core_area_um2,6717.62
eq_tile,die_area_um2,7098.21
eq_tile,excepted_endpoints,0
eq_tile,exceptions,2
eq_tile,hold_slack_ns,0.005756
eq_tile,period_ns,0.943
eq_tile,power_mw,12.7378
eq_tile,setup_slack_ns,0.010668
eq_tile,synth_cells,28199
eq_tile,timed_endpoints,14206
eq_tile,wire_length_um,158859
