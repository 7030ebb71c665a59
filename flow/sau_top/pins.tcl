source flow/scripts/load.tcl
flow_open
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set tech [ord::get_db_tech]

# NORTH EDGE
# Every pin at the layer and x of the revision's pin order file.
set order flow/sau_top/pin_order.$::env(FLOW_REVISION).txt
set top [expr {double([$die yMax]) / $dbu}]
set count 0
foreach line [split [read [open $order]] "\n"] {
  if {[string match "#*" $line] || $line eq ""} continue
  lassign $line name layer x
  set width [expr {double([[$tech findLayer $layer] getWidth]) / $dbu}]
  place_pin -pin_name $name -layer $layer -location [list $x [expr {$top - 2 * $width}]] \
    -pin_size [list $width [expr {4 * $width}]]
  incr count
}
puts "$count north pins from $order"

# SOUTH EDGE
# Clock and reset at the foot of the channel between the bank columns, where the tree's root
# stands. Scan inputs west of it and outputs east of it.
set banks [lsort -real -index 0 [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $bank_macro} continue
  list [expr {double([[$inst getBBox] xMin]) / $dbu}] [expr {double([[$inst getBBox] xMax]) / $dbu}]
}]]
set channel_west [lindex $banks 0 1]
set channel_east [lindex $banks end 0]
set middle [expr {($channel_west + $channel_east) / 2}]
flow_place_pins [flow_ports {clk rst_n scan_en test_mode}] south [expr {$middle - 3.0}] [expr {$middle + 3.0}] M5
flow_place_pins [flow_ports {scan_in*}] south [expr {$middle - 60.0}] [expr {$middle - 10.0}] M5
flow_place_pins [flow_ports {scan_out*}] south [expr {$middle + 10.0}] [expr {$middle + 60.0}] M5

set unplaced [lmap term [$block getBTerms] {
  expr {[$term getFirstPinPlacementStatus] eq "NONE" ? [$term getName] : [continue]}
}]
if {[llength $unplaced]} {
  utl::error FLW 3 "ports without a place: $unplaced"
}

flow_save
