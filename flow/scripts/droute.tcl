source flow/scripts/load.tcl
source flow/scripts/corners.tcl
source flow/scripts/route.tcl
flow_open_corners

# FILL
# Every row is filled, with decap where it fits. The decap cells carry M1 shapes, so the fill
# goes in before detailed routing, which then sees them.
filler_placement $fill_cells
check_placement -verbose
global_connect

# DETAILED ROUTE
# In pieces (route.tcl). A level sets droute_pieces and droute_rip_limit; by default one call
# runs the router's whole schedule of 64 passes.
if {![info exists droute_pieces]} {
  set droute_pieces {63}
  set droute_rip_limit 0
}
set_routing_layers -signal $min_routing_layer-$top_routing_layer -clock M4-$top_routing_layer
set violations [flow_detailed_route $droute_pieces $droute_rip_limit]
puts "droute: $violations violations left"
check_antennas -report_file [flow_report antennas]
if {![design_is_routed]} {
  utl::error FLW 31 "nets left unrouted"
}
report_design_area > [flow_report area]

flow_save
