name,figure,value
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
