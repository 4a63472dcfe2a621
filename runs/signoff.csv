name,figure,value
burst_correlator,bench_cycles,13376
burst_correlator,bench_port_gbps,68.01
burst_correlator,cell_area_um2,3482.11
burst_correlator,core_area_um2,139607
burst_correlator,die_area_um2,143804
burst_correlator,excepted_endpoints,272
burst_correlator,exceptions,10
burst_correlator,hold_slack_ns,0.004485
burst_correlator,max_delays_ns,0.941
burst_correlator,period_ns,0.941
burst_correlator,power_mw,132.838
burst_correlator,setup_slack_ns,0.0481
burst_correlator,synth_cells,12234
burst_correlator,timed_endpoints,32314
burst_correlator,wire_length_um,444937
burst_correlator_1250,bench_cycles,14182
burst_correlator_1250,bench_port_gbps,80
burst_correlator_1250,cell_area_um2,3395.45
burst_correlator_1250,core_area_um2,139607
burst_correlator_1250,die_area_um2,143804
burst_correlator_1250,excepted_endpoints,272
burst_correlator_1250,exceptions,10
burst_correlator_1250,hold_slack_ns,0.003528
burst_correlator_1250,max_delays_ns,0.8
burst_correlator_1250,period_ns,0.8
burst_correlator_1250,power_mw,141.223
burst_correlator_1250,setup_slack_ns,0.017164
burst_correlator_1250,synth_cells,12124
burst_correlator_1250,timed_endpoints,32314
burst_correlator_1250,wire_length_um,447663
burst_correlator_eco,bench_cycles,13376
burst_correlator_eco,bench_port_gbps,68.01
burst_correlator_eco,cell_area_um2,3482.11
burst_correlator_eco,core_area_um2,139607
burst_correlator_eco,die_area_um2,143804
burst_correlator_eco,excepted_endpoints,272
burst_correlator_eco,exceptions,10
burst_correlator_eco,hold_slack_ns,0.004485
burst_correlator_eco,max_delays_ns,0.941
burst_correlator_eco,period_ns,0.941
burst_correlator_eco,power_mw,132.843
burst_correlator_eco,setup_slack_ns,0.0481
burst_correlator_eco,synth_cells,12234
burst_correlator_eco,timed_endpoints,32314
burst_correlator_eco,wire_length_um,444937
burst_correlator_metal,bench_cycles,13376
burst_correlator_metal,bench_port_gbps,68.01
burst_correlator_metal,cell_area_um2,3482.11
burst_correlator_metal,core_area_um2,139607
burst_correlator_metal,die_area_um2,143804
burst_correlator_metal,excepted_endpoints,272
burst_correlator_metal,exceptions,10
burst_correlator_metal,hold_slack_ns,0.004485
burst_correlator_metal,max_delays_ns,0.941
burst_correlator_metal,period_ns,0.941
burst_correlator_metal,power_mw,132.843
burst_correlator_metal,setup_slack_ns,0.0481
burst_correlator_metal,synth_cells,12234
burst_correlator_metal,timed_endpoints,32314
burst_correlator_metal,wire_length_um,444937
port_correlator,bench_cycles,13376
port_correlator,bench_port_gbps,68.01
port_correlator,cell_area_um2,3431.48
port_correlator,core_area_um2,11615.5
port_correlator,die_area_um2,12594.3
port_correlator,excepted_endpoints,0
port_correlator,exceptions,2
port_correlator,hold_slack_ns,0.002325
port_correlator,period_ns,0.941
port_correlator,power_mw,15.7284
port_correlator,setup_slack_ns,0.024326
port_correlator,synth_cells,19817
port_correlator,timed_endpoints,20012
port_correlator,wire_length_um,169626
port_correlator_1250,bench_cycles,14182
port_correlator_1250,bench_port_gbps,80
port_correlator_1250,cell_area_um2,3467.3
port_correlator_1250,core_area_um2,11615.5
port_correlator_1250,die_area_um2,12594.3
port_correlator_1250,excepted_endpoints,0
port_correlator_1250,exceptions,2
port_correlator_1250,hold_slack_ns,0.00271
port_correlator_1250,period_ns,0.8
port_correlator_1250,power_mw,16.6207
port_correlator_1250,setup_slack_ns,0.021002
port_correlator_1250,synth_cells,19795
port_correlator_1250,timed_endpoints,20012
port_correlator_1250,wire_length_um,173736
port_correlator_eco,bench_cycles,13376
port_correlator_eco,bench_port_gbps,68.01
port_correlator_eco,cell_area_um2,3467.02
port_correlator_eco,core_area_um2,11615.5
port_correlator_eco,die_area_um2,12594.3
port_correlator_eco,excepted_endpoints,0
port_correlator_eco,exceptions,2
port_correlator_eco,hold_slack_ns,0.002394
port_correlator_eco,period_ns,0.941
port_correlator_eco,power_mw,15.729
port_correlator_eco,setup_slack_ns,0.024299
port_correlator_eco,synth_cells,19965
port_correlator_eco,timed_endpoints,20012
port_correlator_eco,wire_length_um,172540
port_correlator_metal,bench_cycles,13376
port_correlator_metal,bench_port_gbps,68.01
port_correlator_metal,cell_area_um2,3467.02
port_correlator_metal,core_area_um2,11615.5
port_correlator_metal,die_area_um2,12594.3
port_correlator_metal,excepted_endpoints,0
port_correlator_metal,exceptions,2
port_correlator_metal,hold_slack_ns,0.002395
port_correlator_metal,period_ns,0.941
port_correlator_metal,power_mw,15.729
port_correlator_metal,setup_slack_ns,0.025095
port_correlator_metal,synth_cells,20005
port_correlator_metal,timed_endpoints,20012
port_correlator_metal,wire_length_um,172550
