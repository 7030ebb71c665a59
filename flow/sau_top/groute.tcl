source flow/scripts/load.tcl
source flow/scripts/corners.tcl
source flow/sau_top/backend.tcl
top_open 1
set_dont_use $dont_use_cells

# GLOBAL ROUTE
# Signals up to M7, which crosses the banks on M6 and M7 and the ingress on M7. M8 and M9 carry
# only the supply mesh.
set_routing_layers -signal $min_routing_layer-$top_routing_layer -clock M4-$top_routing_layer
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
global_route -congestion_report_file [flow_report congestion] -verbose
estimate_parasitics -global_routing
top_report_timing timing_before_repair

# REPAIR ON ROUTED PARASITICS
# The incremental routes after repair may keep some overflow, which the detailed router then
# resolves or reports. Slew and capacitance keep a fifth in hand, as in the partitions. On the partitions' placement views the hold repair pads every path into a
# bank (about 1,800 buffers), and those routes overflowed (GRT-0116).
repair_design -slew_margin 20 -cap_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file [flow_report congestion_design]
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 10 -repair_tns 100
if {[catch {repair_timing -hold -hold_margin $hold_margin -setup_margin 0} message]} {
  utl::warn FLW 24 "hold repair stopped: $message"
}
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file [flow_report congestion_timing]
check_placement -verbose
estimate_parasitics -global_routing

# REPORTS
flow_report_corners [flow_report corners]
top_report_timing timing

flow_save
