source flow/scripts/load.tcl
source flow/sau_top/backend.tcl

read_db $::env(FLOW_IN)
set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$top_routing_layer -clock M4-$top_routing_layer

# DETAILED ROUTE
# The router follows the guides of the ECO's global route. It can stop with DRT-1231 on a pin
# without an access point, also on a net that the ECO did not touch. That net loses its wires too,
# and the route starts again.
set route_log [flow_report log]
set route [list detailed_route -output_drc [flow_report drc] -droute_end_iter 10 -verbose 1]
for {set attempt 1} {[catch {tee -file $route_log $route} message]} {incr attempt} {
  set file [open $route_log]
  set log [read $file]
  close $file
  if {$attempt > 3 || ![regexp {Pin (\S+)/(\S+) does not have access point} $log -> inst_name pin]} {
    utl::error FLW 72 "detailed route stopped: $message"
  }
  set net [[[$block findInst $inst_name] findITerm $pin] getNet]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts "route: no access point at $inst_name/$pin, [$net getName] is routed again"
}
check_antennas -report_file [flow_report antennas]
if {![design_is_routed]} {
  utl::error FLW 73 "nets left unrouted"
}
flow_save
