name,figure,value
burst_correlator,bench_cycles,13376
burst_correlator,bench_port_gbps,68.01
burst_correlator,cell_area_um2,3384.31
burst_correlator,core_area_um2,139607
burst_correlator,die_area_um2,143804
burst_correlator,excepted_endpoints,272
burst_correlator,exceptions,10
burst_correlator,hold_slack_ns,0.002955
burst_correlator,max_delays_ns,0.941
burst_correlator,period_ns,0.941
burst_correlator,power_mw,166.857
burst_correlator,setup_slack_ns,0.023507
burst_correlator,synth_cells,12235
burst_correlator,timed_endpoints,32314
burst_correlator,wire_length_um,444859
burst_correlator_1250,bench_cycles,14182
burst_correlator_1250,bench_port_gbps,80
burst_correlator_1250,cell_area_um2,3389.73
burst_correlator_1250,core_area_um2,139607
burst_correlator_1250,die_area_um2,143804
burst_correlator_1250,excepted_endpoints,272
burst_correlator_1250,exceptions,10
burst_correlator_1250,hold_slack_ns,0.000998
burst_correlator_1250,max_delays_ns,0.8
burst_correlator_1250,period_ns,0.8
burst_correlator_1250,power_mw,174.69
burst_correlator_1250,setup_slack_ns,0.019623
burst_correlator_1250,synth_cells,12141
burst_correlator_1250,timed_endpoints,32314
burst_correlator_1250,wire_length_um,449431
burst_correlator_eco,bench_cycles,13376
burst_correlator_eco,bench_port_gbps,68.01
burst_correlator_eco,cell_area_um2,3384.31
burst_correlator_eco,core_area_um2,139607
burst_correlator_eco,die_area_um2,143804
burst_correlator_eco,excepted_endpoints,272
burst_correlator_eco,exceptions,10
burst_correlator_eco,hold_slack_ns,0.002955
burst_correlator_eco,max_delays_ns,0.941
burst_correlator_eco,period_ns,0.941
burst_correlator_eco,power_mw,166.864
burst_correlator_eco,setup_slack_ns,0.023507
burst_correlator_eco,synth_cells,12235
burst_correlator_eco,timed_endpoints,32314
burst_correlator_eco,wire_length_um,444859
burst_correlator_metal,bench_cycles,13376
burst_correlator_metal,bench_port_gbps,68.01
burst_correlator_metal,cell_area_um2,3384.31
burst_correlator_metal,core_area_um2,139607
burst_correlator_metal,die_area_um2,143804
burst_correlator_metal,excepted_endpoints,272
burst_correlator_metal,exceptions,10
burst_correlator_metal,hold_slack_ns,0.002955
burst_correlator_metal,max_delays_ns,0.941
burst_correlator_metal,period_ns,0.941
burst_correlator_metal,power_mw,166.864
burst_correlator_metal,setup_slack_ns,0.023507
burst_correlator_metal,synth_cells,12235
burst_correlator_metal,timed_endpoints,32314
burst_correlator_metal,wire_length_um,444859
port_correlator,bench_cycles,13376
port_correlator,bench_port_gbps,68.01
port_correlator,cell_area_um2,3376.54
port_correlator,core_area_um2,11615.5
port_correlator,die_area_um2,12594.3
port_correlator,excepted_endpoints,0
port_correlator,exceptions,2
port_correlator,hold_slack_ns,0.004219
port_correlator,period_ns,0.941
port_correlator,power_mw,19.9774
port_correlator,setup_slack_ns,0.029285
port_correlator,synth_cells,19123
port_correlator,timed_endpoints,20320
port_correlator,wire_length_um,175226
port_correlator_1250,bench_cycles,14182
port_correlator_1250,bench_port_gbps,80
port_correlator_1250,cell_area_um2,3441.39
port_correlator_1250,core_area_um2,11615.5
port_correlator_1250,die_area_um2,12594.3
port_correlator_1250,excepted_endpoints,0
port_correlator_1250,exceptions,2
port_correlator_1250,hold_slack_ns,0.001503
port_correlator_1250,period_ns,0.8
port_correlator_1250,power_mw,20.802
port_correlator_1250,setup_slack_ns,0.03539
port_correlator_1250,synth_cells,19641
port_correlator_1250,timed_endpoints,20320
port_correlator_1250,wire_length_um,178603
port_correlator_eco,bench_cycles,13376
port_correlator_eco,bench_port_gbps,68.01
port_correlator_eco,cell_area_um2,3413.32
port_correlator_eco,core_area_um2,11615.5
port_correlator_eco,die_area_um2,12594.3
port_correlator_eco,excepted_endpoints,0
port_correlator_eco,exceptions,2
port_correlator_eco,hold_slack_ns,0.004515
port_correlator_eco,period_ns,0.941
port_correlator_eco,power_mw,19.9782
port_correlator_eco,setup_slack_ns,0.029596
port_correlator_eco,synth_cells,19031
port_correlator_eco,timed_endpoints,20320
port_correlator_eco,wire_length_um,177858
port_correlator_metal,bench_cycles,13376
port_correlator_metal,bench_port_gbps,68.01
port_correlator_metal,cell_area_um2,3413.32
port_correlator_metal,core_area_um2,11615.5
port_correlator_metal,die_area_um2,12594.3
port_correlator_metal,excepted_endpoints,0
port_correlator_metal,exceptions,2
port_correlator_metal,hold_slack_ns,0.004355
port_correlator_metal,period_ns,0.941
port_correlator_metal,power_mw,19.9782
port_correlator_metal,setup_slack_ns,0.029596
port_correlator_metal,synth_cells,19284
port_correlator_metal,timed_endpoints,20320
port_correlator_metal,wire_length_um,177878
