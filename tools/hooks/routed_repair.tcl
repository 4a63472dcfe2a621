# laypnr repairs on extracted wires, reroutes and extracts again, and takes
# back any round that lost. Its own check then renews the violation report.
set_extraction_rules_file $extraction_rules
# Hold cells only where an end misses the margin, as in hold_repair_options.tcl
repair_routed_timing -setup_margin $routed_setup_margin -hold_margin $routed_hold_margin \
  -extract_args [list -ext_model_file $extraction_rules] \
  -hold_args [list -hold_missed_only] \
  -route_args $route_options
detailed_route {*}$route_options -check_only -output_drc $drc_report
