name,figure,value
burst_correlator,bench_cycles,13376
burst_correlator,bench_port_gbps,68.01
burst_correlator,cell_area_um2,3666.3
burst_correlator,core_area_um2,139607
burst_correlator,die_area_um2,143804
burst_correlator,excepted_endpoints,272
burst_correlator,exceptions,10
burst_correlator,hold_slack_ns,0.008394
burst_correlator,max_delays_ns,0.941
burst_correlator,period_ns,0.941
burst_correlator,power_mw,265.851
burst_correlator,setup_slack_ns,0.068785
burst_correlator,synth_cells,12249
burst_correlator,timed_endpoints,32314
burst_correlator,wire_length_um,433130
burst_correlator_eco,bench_cycles,13376
burst_correlator_eco,bench_port_gbps,68.01
burst_correlator_eco,cell_area_um2,3666.3
burst_correlator_eco,core_area_um2,139607
burst_correlator_eco,die_area_um2,143804
burst_correlator_eco,excepted_endpoints,272
burst_correlator_eco,exceptions,10
burst_correlator_eco,hold_slack_ns,0.008394
burst_correlator_eco,max_delays_ns,0.941
burst_correlator_eco,period_ns,0.941
burst_correlator_eco,power_mw,265.854
burst_correlator_eco,setup_slack_ns,0.068785
burst_correlator_eco,synth_cells,12249
burst_correlator_eco,timed_endpoints,32314
burst_correlator_eco,wire_length_um,433130
port_correlator,bench_cycles,13376
port_correlator,bench_port_gbps,68.01
port_correlator,cell_area_um2,3424.3
port_correlator,core_area_um2,11615.5
port_correlator,die_area_um2,12594.3
port_correlator,excepted_endpoints,0
port_correlator,exceptions,2
port_correlator,hold_slack_ns,0.008475
port_correlator,period_ns,0.941
port_correlator,power_mw,32.3543
port_correlator,setup_slack_ns,0.030363
port_correlator,synth_cells,19118
port_correlator,timed_endpoints,19708
port_correlator,wire_length_um,164953
port_correlator_eco,bench_cycles,13376
port_correlator_eco,bench_port_gbps,68.01
port_correlator_eco,cell_area_um2,3458.83
port_correlator_eco,core_area_um2,11615.5
port_correlator_eco,die_area_um2,12594.3
port_correlator_eco,excepted_endpoints,0
port_correlator_eco,exceptions,2
port_correlator_eco,hold_slack_ns,0.007971
port_correlator_eco,period_ns,0.941
port_correlator_eco,power_mw,32.3546
port_correlator_eco,setup_slack_ns,0.030246
port_correlator_eco,synth_cells,19311
port_correlator_eco,timed_endpoints,19708
port_correlator_eco,wire_length_um,167523
