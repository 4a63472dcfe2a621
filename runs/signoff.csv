name,figure,value
burst_correlator,bench_cycles,13376
burst_correlator,bench_port_gbps,68.01
burst_correlator,cell_area_um2,3755.15
burst_correlator,core_area_um2,139607
burst_correlator,die_area_um2,143804
burst_correlator,excepted_endpoints,272
burst_correlator,exceptions,10
burst_correlator,hold_slack_ns,0.009156
burst_correlator,max_delays_ns,0.941
burst_correlator,period_ns,0.941
burst_correlator,power_mw,267.133
burst_correlator,setup_slack_ns,0.02815
burst_correlator,synth_cells,12219
burst_correlator,timed_endpoints,32314
burst_correlator,wire_length_um,448659
burst_correlator_eco,bench_cycles,13376
burst_correlator_eco,bench_port_gbps,68.01
burst_correlator_eco,cell_area_um2,3755.15
burst_correlator_eco,core_area_um2,139607
burst_correlator_eco,die_area_um2,143804
burst_correlator_eco,excepted_endpoints,272
burst_correlator_eco,exceptions,10
burst_correlator_eco,hold_slack_ns,0.009156
burst_correlator_eco,max_delays_ns,0.941
burst_correlator_eco,period_ns,0.941
burst_correlator_eco,power_mw,267.135
burst_correlator_eco,setup_slack_ns,0.02815
burst_correlator_eco,synth_cells,12219
burst_correlator_eco,timed_endpoints,32314
burst_correlator_eco,wire_length_um,448659
port_correlator,bench_cycles,13376
port_correlator,bench_port_gbps,68.01
port_correlator,cell_area_um2,3503.94
port_correlator,core_area_um2,11615.5
port_correlator,die_area_um2,12594.3
port_correlator,excepted_endpoints,0
port_correlator,exceptions,2
port_correlator,hold_slack_ns,0.008642
port_correlator,period_ns,0.941
port_correlator,power_mw,32.5143
port_correlator,setup_slack_ns,0.045008
port_correlator,synth_cells,19377
port_correlator,timed_endpoints,19708
port_correlator,wire_length_um,169062
port_correlator_eco,bench_cycles,13376
port_correlator_eco,bench_port_gbps,68.01
port_correlator_eco,cell_area_um2,3538.46
port_correlator_eco,core_area_um2,11615.5
port_correlator_eco,die_area_um2,12594.3
port_correlator_eco,excepted_endpoints,0
port_correlator_eco,exceptions,2
port_correlator_eco,hold_slack_ns,0.007269
port_correlator_eco,period_ns,0.941
port_correlator_eco,power_mw,32.5145
port_correlator_eco,setup_slack_ns,0.024443
port_correlator_eco,synth_cells,19343
port_correlator_eco,timed_endpoints,19708
port_correlator_eco,wire_length_um,171694
