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

# The extraction puts a wire's coupling capacitance on the far node of each straight piece, so a
# long piece has up to twice the delay of the estimate's pi model. Eviction nets in the channel
# between the bank columns read 243 ps here and 398 ps at sign-off. The design-rule repair
# therefore sees layer values (kohm and fF a micron) fitted to the extracted slews of the routed
# top, with the resistance standing in for the moved capacitance. The timing repair keeps the
# platform's values.
set repair_layer_rc {
  M2 0.0402 0.1845
  M3 0.0418 0.1540
  M4 0.0268 0.1894
  M5 0.0347 0.1716
  M6 0.0186 0.2026
  M7 0.0171 0.1470
}
foreach {layer resistance capacitance} $repair_layer_rc {
  set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
}
estimate_parasitics -global_routing
repair_design -slew_margin 20 -cap_margin 20
source $platform/setRC.tcl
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

# Slew as the design-rule repair saw it
foreach {layer resistance capacitance} $repair_layer_rc {
  set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
}
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -violators > [flow_report repair_estimates]
source $platform/setRC.tcl

flow_save
