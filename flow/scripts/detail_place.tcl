source flow/scripts/load.tcl
flow_open
set_routing_layers -signal $min_routing_layer-$top_routing_layer -clock M4-$top_routing_layer

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# REPORTS
report_worst_slack -max > [flow_report timing]
report_tns >> [flow_report timing]
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 >> [flow_report timing]
report_design_area > [flow_report area]
sta::redirect_file_begin [flow_report cells]
report_cell_usage -verbose
sta::redirect_file_end
report_check_types -max_slew -max_capacitance -max_fanout -violators > [flow_report drv]

flow_save
