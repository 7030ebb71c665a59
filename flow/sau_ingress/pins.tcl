source flow/scripts/load.tcl
flow_open
set block [ord::get_db_block]

# NORTH EDGE
# Input and response pins sit midway between the top's pins of the base and the ECO revision, so
# that either revision jogs about half the shift in the north strip. The ingress stands at the
# top's west edge margin.
set top_edge_margin [exec sed -n {s/^set edge_margin \([0-9.]*\).*/\1/p} flow/sau_top/settings.tcl]
proc read_order {path} {
  set positions {}
  foreach line [split [read [open $path]] "\n"] {
    if {[string match "#*" $line] || $line eq ""} continue
    dict set positions [lindex $line 0] [lindex $line 2]
  }
  return $positions
}
set base [read_order flow/sau_top/pin_order.base.txt]
set eco [read_order flow/sau_top/pin_order.eco.txt]
set names [flow_ports {in_valid in_data* in_ready rsp_valid rsp_data* rsp_ready}]
set block_die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $pin_layer]]
set lines [$grid getGridX]
set origin [expr {double([lindex $lines 0]) / $dbu}]
set track [expr {double([lindex $lines 1] - [lindex $lines 0]) / $dbu}]
set width [expr {double([[[ord::get_db_tech] findLayer $pin_layer] getWidth]) / $dbu}]
set y [expr {double([$block_die yMax]) / $dbu - 2 * $width}]
foreach name $names {
  set middle [expr {([dict get $base $name] + [dict get $eco $name]) / 2.0 - $top_edge_margin}]
  set x [expr {$origin + round(($middle - $origin) / $track) * $track}]
  place_pin -pin_name $name -layer $pin_layer -location [list $x $y] -pin_size [list $width [expr {4 * $width}]]
}

# SOUTH EDGE
# Bank 0's and bank 2's update links at the west end, above their banks' update pins. Bank 1's
# and bank 3's at the east end, toward the east column. Scan, clock and reset between them, with
# reset at the middle of the flops that take it directly (every link's valid and credit).
flow_place_pins [flow_ports {upd0_*}] south 2.0 34.0 $pin_layer
flow_place_pins [flow_ports {upd2_*}] south 36.0 68.0 $pin_layer
flow_place_pins [flow_ports {scan_en scan_in* scan_out*}] south 72.0 82.0 $pin_layer
flow_place_pins [flow_ports {clk rst_n}] south 84.0 86.0 $pin_layer
flow_place_pins [flow_ports {ctl_* evt_*}] south 88.0 100.0 $pin_layer
flow_place_pins [flow_ports {upd3_*}] south 102.0 134.0 $pin_layer
flow_place_pins [flow_ports {upd1_*}] south 136.0 168.0 $pin_layer

set unplaced [lmap term [$block getBTerms] {
  expr {[$term getFirstPinPlacementStatus] eq "NONE" ? [$term getName] : [continue]}
}]
if {[llength $unplaced]} {
  utl::error FLW 3 "ports without a place: $unplaced"
}

flow_save
