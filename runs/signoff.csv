name,figure,value
mapd,bench_cycles,5350
mapd,bench_llrs_per_cycle,3.5
mapd,cell_area_um2,16602.2
mapd,core_area_um2,51788.2
mapd,die_area_um2,53897
mapd,excepted_endpoints,1620
mapd,exceptions,14
mapd,hold_slack_ns,0.008864
mapd,max_delays_ns,1
mapd,period_ns,1
mapd,power_mw,96.2492
mapd,setup_slack_ns,0.022016
mapd,synth_cells,90155
mapd,timed_endpoints,94272
mapd,wire_length_um,713446
