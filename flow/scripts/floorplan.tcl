source flow/scripts/load.tcl

# NETLIST
flow_read_lefs
flow_read_libraries
read_verilog $::env(FLOW_NETLIST)
link_design $::env(FLOW_LEVEL)
read_sdc $::env(FLOW_SDC)

# CELL AREA
# Flops are counted at the size of their scan twins, which the scan stage puts in.
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|R|SL)$} [$master getName] -> drive vt]} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# DIE AND CORE
# The width is the plan's. The height gives the target utilization, cells and macros over the
# core, in whole rows, and never less than the macro row needs. A level can allow for the growth
# of its cell area from the scan netlist to the routed design.
set row_height 0.27
set core_width [expr {$die_width - 2 * $core_margin}]
if {![info exists cell_growth]} {
  set cell_growth 1.0
}
set cell_area [expr {$cell_area * $cell_growth}]
set rows [expr {int(ceil(($cell_area + $macro_area) / ($utilization_target / 100.0) / $core_width / $row_height))}]
set rows [expr {max($rows, int(ceil($min_core_height / $row_height)))}]
set core_height [expr {$rows * $row_height}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts [format "die %.3f x %.3f um, core %.1f um2, cells %.1f um2, macros %.1f um2, utilization %.1f%%" \
  $die_width $die_height $core_area $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

flow_save
