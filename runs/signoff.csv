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
vber_1500,bench_pass_cycles,41010
vber_1500,bench_turnaround_cycles,53
vber_1500,cell_area_um2,11655.8
vber_1500,core_area_um2,40777.7
vber_1500,die_area_um2,41707.5
vber_1500,die_aspect,1.98399
vber_1500,excepted_endpoints,1448
vber_1500,exceptions,15
vber_1500,hold_slack_ns,0.008916
vber_1500,max_delays_ns,13.1666
vber_1500,period_ns,0.6666
vber_1500,power_mw,106.877
vber_1500,setup_slack_ns,0.026653
vber_1500,synth_cells,59859
vber_1500,timed_endpoints,55040
vber_1500,wire_length_um,650524
vber_1500m,bench_pass_cycles,41010
vber_1500m,bench_turnaround_cycles,53
vber_1500m,cell_area_um2,11749.4
vber_1500m,core_area_um2,40777.7
vber_1500m,die_area_um2,41707.5
vber_1500m,die_aspect,1.98399
vber_1500m,excepted_endpoints,1448
vber_1500m,exceptions,15
vber_1500m,hold_slack_ns,0.009789
vber_1500m,max_delays_ns,13.1666
vber_1500m,period_ns,0.6666
vber_1500m,power_mw,105.017
vber_1500m,setup_slack_ns,0.04949
vber_1500m,synth_cells,60886
vber_1500m,timed_endpoints,55292
vber_1500m,wire_length_um,660960
vber_1500s,bench_pass_cycles,41010
vber_1500s,bench_turnaround_cycles,53
vber_1500s,cell_area_um2,11749.4
vber_1500s,core_area_um2,40777.7
vber_1500s,die_area_um2,41707.5
vber_1500s,die_aspect,1.98399
vber_1500s,excepted_endpoints,1448
vber_1500s,exceptions,15
vber_1500s,hold_slack_ns,0.009789
vber_1500s,max_delays_ns,13.1666
vber_1500s,period_ns,0.6666
vber_1500s,power_mw,105.014
vber_1500s,setup_slack_ns,0.049279
vber_1500s,synth_cells,60790
vber_1500s,timed_endpoints,55288
vber_1500s,wire_length_um,660196
vber_compact,bench_pass_cycles,41010
vber_compact,bench_turnaround_cycles,53
vber_compact,cell_area_um2,10617.3
vber_compact,core_area_um2,36653.6
vber_compact,die_area_um2,37536.9
vber_compact,die_aspect,2.00316
vber_compact,excepted_endpoints,1448
vber_compact,exceptions,15
vber_compact,hold_slack_ns,0.009721
vber_compact,max_delays_ns,13.2407
vber_compact,period_ns,0.7407
vber_compact,power_mw,80.1047
vber_compact,setup_slack_ns,0.014924
vber_compact,synth_cells,64852
vber_compact,timed_endpoints,52286
vber_compact,wire_length_um,632282
vber_eco1,bench_pass_cycles,41010
vber_eco1,bench_turnaround_cycles,53
vber_eco1,cell_area_um2,11296.7
vber_eco1,core_area_um2,40777.7
vber_eco1,die_area_um2,41707.5
vber_eco1,die_aspect,1.98399
vber_eco1,excepted_endpoints,1448
vber_eco1,exceptions,15
vber_eco1,hold_slack_ns,0.007388
vber_eco1,max_delays_ns,13.2407
vber_eco1,period_ns,0.7407
vber_eco1,power_mw,90.4416
vber_eco1,setup_slack_ns,0.017551
vber_eco1,synth_cells,60258
vber_eco1,timed_endpoints,55092
vber_eco1,wire_length_um,632000
vber_lp,bench_pass_cycles,41010
vber_lp,bench_turnaround_cycles,53
vber_lp,cell_area_um2,10603.1
vber_lp,core_area_um2,40777.7
vber_lp,die_area_um2,41707.5
vber_lp,die_aspect,1.98399
vber_lp,excepted_endpoints,1448
vber_lp,exceptions,15
vber_lp,hold_slack_ns,0.010302
vber_lp,max_delays_ns,13.2407
vber_lp,period_ns,0.7407
vber_lp,power_mw,79.6029
vber_lp,setup_slack_ns,0.015484
vber_lp,synth_cells,64852
vber_lp,timed_endpoints,52282
vber_lp,wire_length_um,635133
