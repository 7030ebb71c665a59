source flow/scripts/load.tcl
source flow/scripts/corners.tcl
flow_open_corners
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$top_routing_layer -clock M4-$top_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$top_routing_layer $routing_adjustment

# GLOBAL ROUTE
global_route -congestion_iterations 100 -congestion_report_file [flow_report congestion] -verbose
estimate_parasitics -global_routing
flow_read_constraints
flow_report_corners [flow_report corners_before]

# INCREMENTAL REPAIR
# Design rules and timing are repaired again on the routed parasitics, and the nets that the
# repair or the legalizer touched are routed again each time. Slew and capacitance keep a fifth
# in hand, since the extracted wires put 22 pins of the ingress and 47 of the bank up to 7% over
# the slew limit.
repair_design -slew_margin 20 -cap_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file [flow_report congestion_design]
estimate_parasitics -global_routing

repair_timing -setup -setup_margin $setup_margin -repair_tns 100
# A level may keep setup slack through hold repair (hold_setup_margin, ps) for routing to use.
repair_timing -hold -hold_margin $hold_margin \
  -setup_margin [expr {[info exists hold_setup_margin] ? $hold_setup_margin : 0}]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file [flow_report congestion_timing]

# A level may repair design rules once more after timing repair (drv_after_timing), since setup
# repair moved loads on the bank's long write nets and left a slew miss there.
if {[info exists drv_after_timing] && $drv_after_timing} {
  estimate_parasitics -global_routing
  repair_design -slew_margin 20 -cap_margin 20
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file [flow_report congestion_drv]
}
check_placement -verbose

# ANTENNAS
# The kit's technology LEF has no antenna rules, so there is nothing to repair. The check is
# kept to show it.
check_antennas -report_file [flow_report antennas]

# REPORTS
estimate_parasitics -global_routing
flow_report_corners [flow_report corners]
report_clock_skew > [flow_report skew]
report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > [flow_report setup]
report_checks -path_delay min -scenes fast -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > [flow_report hold]
report_design_area > [flow_report area]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [flow_report drv]
flow_report_clock_slew

flow_save
