name,figure,value
vber,bench_pass_cycles,41010
vber,bench_turnaround_cycles,53
vber,cell_area_um2,11259
vber,core_area_um2,40777.7
vber,die_area_um2,41707.5
vber,die_aspect,1.98399
vber,excepted_endpoints,1448
vber,exceptions,15
vber,hold_slack_ns,0.007388
vber,max_delays_ns,13.2407
vber,period_ns,0.7407
vber,power_mw,90.4339
vber,setup_slack_ns,0.017753
vber,synth_cells,59728
vber,timed_endpoints,54988
vber,wire_length_um,629132
