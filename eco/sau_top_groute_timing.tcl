source flow/scripts/load.tcl
source flow/scripts/corners.tcl
source flow/sau_top/backend.tcl
source eco/layer_rc.tcl
source eco/groute_timing.tcl

read_db $::env(FLOW_IN)
set_routing_layers -signal $min_routing_layer-$top_routing_layer -clock M4-$top_routing_layer
read_global_route_segments [file rootname $::env(FLOW_IN)].segments
flow_read_corners
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
eco_report_outputs $::env(FLOW_OUT) $::env(FLOW_BUILD)/sau_top/final.spef
