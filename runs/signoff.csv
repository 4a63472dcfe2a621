name,figure,value
burst_correlator,bench_cycles,13376
burst_correlator,bench_port_gbps,68.01
burst_correlator,cell_area_um2,3784.52
burst_correlator,core_area_um2,139607
burst_correlator,die_area_um2,143804
burst_correlator,excepted_endpoints,272
burst_correlator,exceptions,10
burst_correlator,hold_slack_ns,0.00985
burst_correlator,max_delays_ns,0.941
burst_correlator,period_ns,0.941
burst_correlator,power_mw,266.518
burst_correlator,setup_slack_ns,0.000465
burst_correlator,synth_cells,12336
burst_correlator,timed_endpoints,32314
burst_correlator,wire_length_um,448395
burst_correlator_eco,bench_cycles,13376
burst_correlator_eco,bench_port_gbps,68.01
burst_correlator_eco,cell_area_um2,3784.52
burst_correlator_eco,core_area_um2,139607
burst_correlator_eco,die_area_um2,143804
burst_correlator_eco,excepted_endpoints,272
burst_correlator_eco,exceptions,10
burst_correlator_eco,hold_slack_ns,0.00985
burst_correlator_eco,max_delays_ns,0.941
burst_correlator_eco,period_ns,0.941
burst_correlator_eco,power_mw,266.521
burst_correlator_eco,setup_slack_ns,0.000465
burst_correlator_eco,synth_cells,12336
burst_correlator_eco,timed_endpoints,32314
burst_correlator_eco,wire_length_um,448395
burst_correlator_metal,bench_cycles,13376
burst_correlator_metal,bench_port_gbps,68.01
burst_correlator_metal,cell_area_um2,3784.52
burst_correlator_metal,core_area_um2,139607
burst_correlator_metal,die_area_um2,143804
burst_correlator_metal,excepted_endpoints,272
burst_correlator_metal,exceptions,10
burst_correlator_metal,hold_slack_ns,0.00985
burst_correlator_metal,max_delays_ns,0.941
burst_correlator_metal,period_ns,0.941
burst_correlator_metal,power_mw,266.521
burst_correlator_metal,setup_slack_ns,0.000465
burst_correlator_metal,synth_cells,12336
burst_correlator_metal,timed_endpoints,32314
burst_correlator_metal,wire_length_um,448395
port_correlator,bench_cycles,13376
port_correlator,bench_port_gbps,68.01
port_correlator,cell_area_um2,3514.71
port_correlator,core_area_um2,11615.5
port_correlator,die_area_um2,12594.3
port_correlator,excepted_endpoints,0
port_correlator,exceptions,2
port_correlator,hold_slack_ns,0.004107
port_correlator,period_ns,0.941
port_correlator,power_mw,32.4396
port_correlator,setup_slack_ns,0.053087
port_correlator,synth_cells,19377
port_correlator,timed_endpoints,19708
port_correlator,wire_length_um,169338
port_correlator_eco,bench_cycles,13376
port_correlator_eco,bench_port_gbps,68.01
port_correlator_eco,cell_area_um2,3549.24
port_correlator_eco,core_area_um2,11615.5
port_correlator_eco,die_area_um2,12594.3
port_correlator_eco,excepted_endpoints,0
port_correlator_eco,exceptions,2
port_correlator_eco,hold_slack_ns,0.004173
port_correlator_eco,period_ns,0.941
port_correlator_eco,power_mw,32.44
port_correlator_eco,setup_slack_ns,0.035894
port_correlator_eco,synth_cells,19343
port_correlator_eco,timed_endpoints,19708
port_correlator_eco,wire_length_um,172075
port_correlator_metal,bench_cycles,13376
port_correlator_metal,bench_port_gbps,68.01
port_correlator_metal,cell_area_um2,3549.24
port_correlator_metal,core_area_um2,11615.5
port_correlator_metal,die_area_um2,12594.3
port_correlator_metal,excepted_endpoints,0
port_correlator_metal,exceptions,2
port_correlator_metal,hold_slack_ns,0.004177
port_correlator_metal,period_ns,0.941
port_correlator_metal,power_mw,32.44
port_correlator_metal,setup_slack_ns,0.035894
port_correlator_metal,synth_cells,19314
port_correlator_metal,timed_endpoints,19708
port_correlator_metal,wire_length_um,172090
