source flow/scripts/load.tcl
source flow/scripts/corners.tcl
flow_open_corners

# FILL
# Every row is filled, with decap where it fits. The decap cells carry M1 shapes, so the fill
# goes in before detailed routing, which then sees them.
filler_placement $fill_cells
check_placement -verbose
global_connect

# DETAILED ROUTE
set_routing_layers -signal $min_routing_layer-$top_routing_layer -clock M4-$top_routing_layer
detailed_route -output_drc [flow_report drc] -output_maze $::env(FLOW_DIR)/reports/droute_maze.log \
  -drc_report_iter_step 10 -verbose 1
check_antennas -report_file [flow_report antennas]
if {![design_is_routed]} {
  utl::error FLW 31 "nets left unrouted"
}
report_design_area > [flow_report area]

flow_save
