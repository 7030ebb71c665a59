source flow/scripts/load.tcl
source flow/sau_top/backend.tcl
source eco/access.tcl
source flow/scripts/route.tcl

read_db $::env(FLOW_IN)
set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$top_routing_layer -clock M4-$top_routing_layer

# SIGNAL WIRES
# Every signal net is routed from its guides, the 2,200 whose base wires the global route kept as
# well. With those wires in place the first call on the signed-off base went from 76,140 to
# 33,724 violations in two passes and still had 30,062 late in the third, where the route of
# every net afresh on the gated banks' base had 674. The clock nets keep their wires.
set kept 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK} || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  incr kept
}
puts "route: $kept signal nets lose the base's wires"

# PIN ACCESS
eco_check_access [flow_report pins]

# DETAILED ROUTE
# Six passes, as many as the base's own route needed, saved as route_piece_1.odb. If at most 50
# violations are left, the nets at the markers lose their wires and five more passes follow.
flow_detailed_route {5 4} 50 $::env(FLOW_DIR)/route_piece
check_antennas -report_file [flow_report antennas]
if {![design_is_routed]} {
  utl::error FLW 73 "nets left unrouted"
}
flow_save
