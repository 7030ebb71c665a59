source flow/scripts/load.tcl
source flow/sau_top/backend.tcl
source eco/access.tcl
source flow/scripts/route.tcl

read_db $::env(FLOW_IN)
set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$top_routing_layer -clock M4-$top_routing_layer

# PIN ACCESS
eco_check_access [flow_report pins]

# DETAILED ROUTE
# In pieces of 3, 5 and 5 passes (route.tcl), each saved as route_piece_N.odb, so that a stop
# costs one piece and never the passes before it. No net is ripped between pieces.
flow_detailed_route {2 4 4} 0 $::env(FLOW_DIR)/route_piece
check_antennas -report_file [flow_report antennas]
if {![design_is_routed]} {
  utl::error FLW 73 "nets left unrouted"
}
flow_save
