source flow/scripts/load.tcl
source flow/sau_top/backend.tcl
source eco/access.tcl

read_db $::env(FLOW_IN)
set_routing_layers -signal $min_routing_layer-$top_routing_layer -clock M4-$top_routing_layer
eco_check_access [flow_report pins]
