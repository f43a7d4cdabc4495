name,figure,value
nukus_uls,bench_fill_cycles,1350
nukus_uls,bench_slack_cycles,200
nukus_uls,bench_transform_cycles,5146
nukus_uls,bench_turnaround_cycles,1535
nukus_uls,cell_area_um2,14322.3
nukus_uls,core_area_um2,37035.5
nukus_uls,die_area_um2,38817.8
nukus_uls,excepted_endpoints,511
nukus_uls,exceptions,19
nukus_uls,hold_slack_ns,0.004102
nukus_uls,max_delays_ns,11.1
nukus_uls,period_ns,1
nukus_uls,power_mw,61.1689
nukus_uls,setup_slack_ns,0.022207
nukus_uls,synth_cells,102114
nukus_uls,timed_endpoints,57197
nukus_uls,wire_length_um,624795
