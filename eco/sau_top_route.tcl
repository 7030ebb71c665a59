source flow/scripts/load.tcl
source flow/sau_top/backend.tcl
source eco/access.tcl

read_db $::env(FLOW_IN)
set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$top_routing_layer -clock M4-$top_routing_layer

# PIN ACCESS
eco_check_access [flow_report pins]

# DETAILED ROUTE
# The router writes its wires to the database only when a call ends, and a call that stops with
# DRT-1231 leaves the database as it found it. The route therefore runs in pieces, each a call of
# its own that ends with a saved database (route_piece_N.odb), so that a stop costs one piece
# and never the passes before it. A new call starts from the wires of the last piece. Its first
# pass visits the whole die again, and each piece ends early once no violation is left.
# On DRT-1231 the pin's net loses its wires and the piece runs again, three times at most.
set pieces {2 4 4}  ;# last pass of each call, counted from 0
set route_log [flow_report log]
close [open $route_log w]
set retries 0
set piece 0
while {$piece < [llength $pieces]} {
  set route [list detailed_route -output_drc [flow_report drc] -droute_end_iter [lindex $pieces $piece] \
    -verbose 1]
  if {![catch {tee -file $route_log -append $route} message]} {
    incr piece
    write_db $::env(FLOW_DIR)/route_piece_$piece.odb
    set violations [detailed_route_num_drvs]
    puts "route: piece $piece of [llength $pieces] saved with $violations violations"
    if {$violations == 0} break
    continue
  }

  set file [open $route_log]
  set log [read $file]
  close $file
  set stops [regexp -all -inline {Pin (\S+)/(\S+) does not have access point} $log]
  if {[incr retries] > 3 || [llength $stops] <= 3 * ($retries - 1)} {
    utl::error FLW 72 "detailed route stopped in piece [expr {$piece + 1}]: $message"
  }
  lassign [lrange $stops end-2 end] -> inst_name pin
  set net [[[$block findInst $inst_name] findITerm $pin] getNet]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts "route: no access point at $inst_name/$pin, [$net getName] loses its wires and the piece runs again"
}
check_antennas -report_file [flow_report antennas]
if {![design_is_routed]} {
  utl::error FLW 73 "nets left unrouted"
}
flow_save
