source flow/scripts/load.tcl
source flow/scripts/corners.tcl
source flow/sau_top/backend.tcl
top_open 1

# DETAILED ROUTE
# Guides come from the global route stored in the database.
detailed_route -output_drc [flow_report drc] -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $top_routing_layer -droute_end_iter 64 -verbose 1

# FILL
# Decap first, then plain fillers, in every gap that the top's rows leave.
filler_placement $filler_cells
global_connect
check_placement -verbose

flow_save
