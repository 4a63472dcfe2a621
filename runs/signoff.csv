name,figure,value
burst_correlator,bench_cycles,13376
burst_correlator,bench_port_gbps,68.01
burst_correlator,cell_area_um2,3428.55
burst_correlator,core_area_um2,139607
burst_correlator,die_area_um2,143804
burst_correlator,excepted_endpoints,272
burst_correlator,exceptions,10
burst_correlator,hold_slack_ns,0.00142
burst_correlator,max_delays_ns,0.941
burst_correlator,period_ns,0.941
burst_correlator,power_mw,131.393
burst_correlator,setup_slack_ns,0.058438
burst_correlator,synth_cells,12175
burst_correlator,timed_endpoints,32314
burst_correlator,wire_length_um,446219
burst_correlator_1250,bench_cycles,14182
burst_correlator_1250,bench_port_gbps,80
burst_correlator_1250,cell_area_um2,3490.04
burst_correlator_1250,core_area_um2,139607
burst_correlator_1250,die_area_um2,143804
burst_correlator_1250,excepted_endpoints,272
burst_correlator_1250,exceptions,10
burst_correlator_1250,hold_slack_ns,0.003273
burst_correlator_1250,max_delays_ns,0.8
burst_correlator_1250,period_ns,0.8
burst_correlator_1250,power_mw,140.26
burst_correlator_1250,setup_slack_ns,0.016411
burst_correlator_1250,synth_cells,12127
burst_correlator_1250,timed_endpoints,32314
burst_correlator_1250,wire_length_um,445323
burst_correlator_eco,bench_cycles,13376
burst_correlator_eco,bench_port_gbps,68.01
burst_correlator_eco,cell_area_um2,3428.55
burst_correlator_eco,core_area_um2,139607
burst_correlator_eco,die_area_um2,143804
burst_correlator_eco,excepted_endpoints,272
burst_correlator_eco,exceptions,10
burst_correlator_eco,hold_slack_ns,0.00142
burst_correlator_eco,max_delays_ns,0.941
burst_correlator_eco,period_ns,0.941
burst_correlator_eco,power_mw,131.396
burst_correlator_eco,setup_slack_ns,0.058438
burst_correlator_eco,synth_cells,12175
burst_correlator_eco,timed_endpoints,32314
burst_correlator_eco,wire_length_um,446219
burst_correlator_metal,bench_cycles,13376
burst_correlator_metal,bench_port_gbps,68.01
burst_correlator_metal,cell_area_um2,3428.55
burst_correlator_metal,core_area_um2,139607
burst_correlator_metal,die_area_um2,143804
burst_correlator_metal,excepted_endpoints,272
burst_correlator_metal,exceptions,10
burst_correlator_metal,hold_slack_ns,0.00142
burst_correlator_metal,max_delays_ns,0.941
burst_correlator_metal,period_ns,0.941
burst_correlator_metal,power_mw,131.396
burst_correlator_metal,setup_slack_ns,0.058438
burst_correlator_metal,synth_cells,12175
burst_correlator_metal,timed_endpoints,32314
burst_correlator_metal,wire_length_um,446219
port_correlator,bench_cycles,13376
port_correlator,bench_port_gbps,68.01
port_correlator,cell_area_um2,3385.61
port_correlator,core_area_um2,11615.5
port_correlator,die_area_um2,12594.3
port_correlator,excepted_endpoints,0
port_correlator,exceptions,2
port_correlator,hold_slack_ns,0.001932
port_correlator,period_ns,0.941
port_correlator,power_mw,15.5672
port_correlator,setup_slack_ns,0.040345
port_correlator,synth_cells,19495
port_correlator,timed_endpoints,19720
port_correlator,wire_length_um,169900
port_correlator_1250,bench_cycles,14182
port_correlator_1250,bench_port_gbps,80
port_correlator_1250,cell_area_um2,3421.75
port_correlator_1250,core_area_um2,11615.5
port_correlator_1250,die_area_um2,12594.3
port_correlator_1250,excepted_endpoints,0
port_correlator_1250,exceptions,2
port_correlator_1250,hold_slack_ns,0.001642
port_correlator_1250,period_ns,0.8
port_correlator_1250,power_mw,16.4866
port_correlator_1250,setup_slack_ns,0.02863
port_correlator_1250,synth_cells,19654
port_correlator_1250,timed_endpoints,19720
port_correlator_1250,wire_length_um,171399
port_correlator_eco,bench_cycles,13376
port_correlator_eco,bench_port_gbps,68.01
port_correlator_eco,cell_area_um2,3420.13
port_correlator_eco,core_area_um2,11615.5
port_correlator_eco,die_area_um2,12594.3
port_correlator_eco,excepted_endpoints,0
port_correlator_eco,exceptions,2
port_correlator_eco,hold_slack_ns,0.002062
port_correlator_eco,period_ns,0.941
port_correlator_eco,power_mw,15.5675
port_correlator_eco,setup_slack_ns,0.039094
port_correlator_eco,synth_cells,19563
port_correlator_eco,timed_endpoints,19720
port_correlator_eco,wire_length_um,172501
port_correlator_metal,bench_cycles,13376
port_correlator_metal,bench_port_gbps,68.01
port_correlator_metal,cell_area_um2,3420.13
port_correlator_metal,core_area_um2,11615.5
port_correlator_metal,die_area_um2,12594.3
port_correlator_metal,excepted_endpoints,0
port_correlator_metal,exceptions,2
port_correlator_metal,hold_slack_ns,0.002063
port_correlator_metal,period_ns,0.941
port_correlator_metal,power_mw,15.5675
port_correlator_metal,setup_slack_ns,0.039094
port_correlator_metal,synth_cells,19665
port_correlator_metal,timed_endpoints,19720
port_correlator_metal,wire_length_um,172513
