name,figure,value
mapd,bench_cycles,5365
mapd,bench_llrs_per_cycle,3.5
mapd,cell_area_um2,14510.2
mapd,core_area_um2,51788.2
mapd,die_area_um2,53897
mapd,excepted_endpoints,1624
mapd,exceptions,14
mapd,hold_slack_ns,0.010275
mapd,max_delays_ns,1
mapd,period_ns,1
mapd,power_mw,79.5248
mapd,setup_slack_ns,0.038594
mapd,synth_cells,73802
mapd,timed_endpoints,96496
mapd,wire_length_um,650275
mapd-compact,bench_cycles,5473
mapd-compact,bench_llrs_per_cycle,3.5
mapd-compact,cell_area_um2,14695.6
mapd-compact,core_area_um2,37475.4
mapd-compact,die_area_um2,39272.8
mapd-compact,excepted_endpoints,49502
mapd-compact,exceptions,15
mapd-compact,hold_slack_ns,0.006905
mapd-compact,max_delays_ns,0.909
mapd-compact,period_ns,0.909
mapd-compact,power_mw,87.3689
mapd-compact,setup_slack_ns,0.023759
mapd-compact,synth_cells,75521
mapd-compact,timed_endpoints,121347
mapd-compact,wire_length_um,638785
mapd-fast,bench_cycles,5473
mapd-fast,bench_llrs_per_cycle,3.5
mapd-fast,cell_area_um2,14575.3
mapd-fast,core_area_um2,51788.2
mapd-fast,die_area_um2,53897
mapd-fast,excepted_endpoints,1624
mapd-fast,exceptions,14
mapd-fast,hold_slack_ns,0.007118
mapd-fast,max_delays_ns,0.909
mapd-fast,period_ns,0.909
mapd-fast,power_mw,86.865
mapd-fast,setup_slack_ns,0.037458
mapd-fast,synth_cells,74503
mapd-fast,timed_endpoints,96496
mapd-fast,wire_length_um,634003
mapd-metal,bench_cycles,5365
mapd-metal,bench_llrs_per_cycle,3.5
mapd-metal,cell_area_um2,14510.2
mapd-metal,core_area_um2,51788.2
mapd-metal,die_area_um2,53897
mapd-metal,excepted_endpoints,1624
mapd-metal,exceptions,14
mapd-metal,hold_slack_ns,0.010275
mapd-metal,max_delays_ns,1
mapd-metal,period_ns,1
mapd-metal,power_mw,79.5367
mapd-metal,setup_slack_ns,0.038594
mapd-metal,synth_cells,73798
mapd-metal,timed_endpoints,96496
mapd-metal,wire_length_um,651316
mapd-overrun,bench_cycles,5365
mapd-overrun,bench_llrs_per_cycle,3.5
mapd-overrun,cell_area_um2,15429
mapd-overrun,core_area_um2,51788.2
mapd-overrun,die_area_um2,53897
mapd-overrun,excepted_endpoints,1624
mapd-overrun,exceptions,14
mapd-overrun,hold_slack_ns,0.009099
mapd-overrun,max_delays_ns,1
mapd-overrun,period_ns,1
mapd-overrun,power_mw,80.1029
mapd-overrun,setup_slack_ns,0.029214
mapd-overrun,synth_cells,73802
mapd-overrun,timed_endpoints,96262
mapd-overrun,wire_length_um,677986
