source flow/scripts/load.tcl
flow_open

# PARTITIONS
# Banks 0 and 1 in the upper row, west and east, banks 2 and 3 below them. The ingress sits at the
# west end of the band above, the top logic east of it. All are R0, at x on the M5 pitch so that
# their pins stay on the top's tracks, and y on whole rows. Snapping rounds down, so no channel
# grows past its width.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc instances_of {block master_name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}]
}
set banks [instances_of $block $bank_macro]
set ingress [instances_of $block $ingress_macro]
if {[llength $banks] != 4 || [llength $ingress] != 1} {
  utl::error FLW 8 "expected 4 $bank_macro and 1 $ingress_macro, found [llength $banks] and [llength $ingress]"
}
set bank_width [expr {double([[[lindex $banks 0] getMaster] getWidth]) / $dbu}]
set bank_height [expr {double([[[lindex $banks 0] getMaster] getHeight]) / $dbu}]
proc snap {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}
set west [snap $edge_margin 0.048]
set east [snap [expr {$edge_margin + $bank_width + $channel}] 0.048]
set lower [expr {ceil($south_strip / 0.27 - 1e-6) * 0.27}]
set upper [snap [expr {$lower + $bank_height + $channel}] 0.27]
set band [snap [expr {$upper + $bank_height + $channel}] 0.27]
foreach inst $banks location [list [list $west $upper] [list $east $upper] [list $west $lower] [list $east $lower]] {
  place_macro -macro_name [$inst getName] -location $location -orientation R0
  $inst setPlacementStatus FIRM
}
place_macro -macro_name [[lindex $ingress 0] getName] -location [list $west $band] -orientation R0
[lindex $ingress 0] setPlacementStatus FIRM

# HALOS
# A placement blockage covers each partition and its halo.
set halo [expr {round($macro_halo * $dbu)}]
foreach inst [concat $banks $ingress] {
  set box [$inst getBBox]
  odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

foreach inst [concat $banks $ingress] {
  set box [$inst getBBox]
  puts [format "%-24s %-4s %8.3f %8.3f %8.3f %8.3f" [$inst getName] [$inst getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

flow_save
