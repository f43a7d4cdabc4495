name,figure,value
nukus_uls,bench_fill_cycles,1350
nukus_uls,bench_slack_cycles,200
nukus_uls,bench_transform_cycles,5146
nukus_uls,bench_turnaround_cycles,1534
nukus_uls,cell_area_um2,14111.4
nukus_uls,core_area_um2,38220.6
nukus_uls,die_area_um2,40030.8
nukus_uls,excepted_endpoints,3870
nukus_uls,exceptions,18
nukus_uls,hold_slack_ns,0.003172
nukus_uls,max_delays_ns,11.1
nukus_uls,period_ns,1
nukus_uls,power_mw,60.1469
nukus_uls,setup_slack_ns,-0.033485
nukus_uls,synth_cells,95788
nukus_uls,timed_endpoints,55654
nukus_uls,wire_length_um,586924
