source flow/scripts/load.tcl
flow_open
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# NORTH EDGE
# Update link at the west end, below the ingress. The eviction bus takes the east part in bit
# order, so that each data macro's 64 bits leave above it. Every flop that takes rst_n directly
# drives a pin between x = 4 and 52 um (credit, flush done, eviction valid), so rst_n enters among
# them. From the south edge its fanout missed the port budget by 10 ps.
flow_place_pins [flow_ports {upd_valid upd_addr* upd_operand* upd_op* upd_credit}] north 4.0 40.0 $pin_layer
flow_place_pins [flow_ports {rst_n}] north 40.8 41.2 $pin_layer
flow_place_pins [flow_ports {ctl_* evt_*}] north 42.0 48.0 $pin_layer
set pitch [flow_place_pins [flow_ports {evict_valid evict_credit evict_data* evict_mask* evict_line* evict_op*}] \
  north 50.0 172.0 $pin_layer]
puts "eviction pins at $pitch um"

# SOUTH EDGE
# Clock in the pin channel of the first data pair. Scan east of the macro row, until the stitch
# stage moves each scan port below its chain's end.
set data [lsort -real -index 0 [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $data_macro} continue
  list [expr {double([[$inst getBBox] xMin]) / $dbu}] [expr {double([[$inst getBBox] xMax]) / $dbu}]
}]]
set channel_west [lindex $data 0 1]
set channel_east [lindex $data 1 0]
flow_place_pins [flow_ports {clk}] south [expr {$channel_west + 4.0}] [expr {$channel_east - 4.0}] $pin_layer
set row_east [lindex $data end 1]
flow_place_pins [flow_ports {scan_en scan_in* scan_out*}] south [expr {$row_east + 2.0}] \
  [expr {double([[$block getDieArea] xMax]) / $dbu - 2.0}] $pin_layer

set unplaced [lmap term [$block getBTerms] {
  expr {[$term getFirstPinPlacementStatus] eq "NONE" ? [$term getName] : [continue]}
}]
if {[llength $unplaced]} {
  utl::error FLW 3 "ports without a place: $unplaced"
}

flow_save
