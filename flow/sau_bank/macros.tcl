source flow/scripts/load.tcl
flow_open

# MACRO ROW
# One row along the south edge, west to east: the four tag macros, then the eight data macros
# in order of the words they hold. Each pair is mirrored so that both macros' pins (all on the
# LEF's west edge) face a shared channel, and the pairs stand back to back.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc macros_of {block master_name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}]
}

set tags [macros_of $block $tag_macro]
set data [macros_of $block $data_macro]
if {[llength $tags] != 4 || [llength $data] != 8} {
  utl::error FLW 1 "expected 4 $tag_macro and 8 $data_macro, found [llength $tags] and [llength $data]"
}

# Macro pins sit on M4 at 48 nm steps from the macro's origin, so y is on the M4 pitch.
set site_width 0.054
set y [expr {ceil(double([$core yMin]) / $dbu / 0.048 - 1e-6) * 0.048}]
set x [expr {double([$core xMin]) / $dbu}]
set row {}
foreach {first second} [concat $tags $data] {
  lappend row [list $first $second]
}
foreach pair $row {
  foreach inst $pair orientation $macro_orientations {
    set width [expr {double([[$inst getMaster] getWidth]) / $dbu}]
    set x [expr {ceil($x / $site_width - 1e-6) * $site_width}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
    set x [expr {$x + $width + $macro_channel}]
  }
  set x [expr {$x - $macro_channel + $macro_pair_gap}]
}

# HALOS
# A placement blockage covers each macro and its halo, so that neither the global placer nor the
# legalizer puts a cell there.
set halo [expr {round($macro_halo * $dbu)}]
foreach inst [concat $tags $data] {
  set box [$inst getBBox]
  odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

foreach inst [concat $tags $data] {
  set box [$inst getBBox]
  puts [format "%-40s %-4s %8.3f %8.3f %8.3f %8.3f" [$inst getName] [$inst getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

flow_save
