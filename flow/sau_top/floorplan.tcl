source flow/scripts/load.tcl

# NETLIST
flow_read_lefs
flow_read_libraries
read_verilog $::env(FLOW_NETLIST)
link_design $::env(FLOW_LEVEL)
read_sdc $::env(FLOW_SDC)

# DIE AND CORE
# West to east: margin, bank column, channel, bank column, margin. South to north: strip, lower
# banks, channel, upper banks, channel, the band of ingress and top logic, strip. Heights come from
# the partitions' views and are rounded up to whole rows.
set db [ord::get_db]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set bank [$db findMaster $bank_macro]
set ingress [$db findMaster $ingress_macro]
set bank_width [expr {double([$bank getWidth]) / $dbu}]
set bank_height [expr {double([$bank getHeight]) / $dbu}]
set ingress_height [expr {double([$ingress getHeight]) / $dbu}]
set die_width [expr {2 * $edge_margin + 2 * $bank_width + $channel}]
set height [expr {$south_strip + 2 * $bank_height + 2 * $channel + $ingress_height + $north_strip}]
set row_height 0.27
set core_height [expr {ceil(($height - 2 * $core_margin) / $row_height - 1e-6) * $row_height}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl
puts [format "die %.3f x %.3f um, bank %.3f x %.3f um, ingress band %.3f um" \
  $die_width $die_height $bank_width $bank_height $ingress_height]

flow_save
