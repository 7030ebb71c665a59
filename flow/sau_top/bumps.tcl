# Writes the [power] feed points of signoff/sau_top.common.toml, which both revisions of the top
# share, from the top's M9 straps.
#   FLOW_IN=<database with the grid> FLOW_OUT=points.toml openroad -no_init -exit flow/sau_top/bumps.tcl
# Each rail's bumps stand on a 50 um grid, the VSS grid offset by half a pitch in both
# directions. A bump sits over one of its rail's M9 straps and is fed at points every 2 um along
# that strap under its 16 um pad.
set bump_pitch 50.0
set pad_size 16.0
set point_step 2.0

read_db $::env(FLOW_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_height [expr {double([$die yMax]) / $dbu}]

# M9 STRAPS
# Strap centres in x for each rail, west to east.
foreach net_name {VDD VSS} {
  set centres {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      lappend centres [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
    }
  }
  set straps($net_name) [lsort -real -unique $centres]
}

# BUMPS
# Rows are centred on the die. A VDD bump takes every second VDD strap from the west, and a VSS
# bump every second VSS strap starting from the second, so the two grids interleave.
set rows [expr {int(floor(($die_height - $pad_size) / ($bump_pitch / 2))) + 1}]
set first_row [expr {($die_height - ($rows - 1) * $bump_pitch / 2) / 2}]
set pitch_straps [expr {round($bump_pitch / ([lindex $straps(VDD) 1] - [lindex $straps(VDD) 0]))}]
set out [open $::env(FLOW_OUT) w]
puts $out "# Written by flow/sau_top/bumps.tcl from the top's M9 straps."
foreach net_name {VDD VSS} offset {0 1} {
  set points {}
  set bumps 0
  for {set row 0} {$row < $rows} {incr row} {
    if {$row % 2 != $offset} continue
    set y [expr {$first_row + $row * $bump_pitch / 2}]
    for {set index $offset} {$index < [llength $straps($net_name)]} {incr index $pitch_straps} {
      set x [lindex $straps($net_name) $index]
      for {set dy [expr {-$pad_size / 2}]} {$dy <= $pad_size / 2 + 1e-6} {set dy [expr {$dy + $point_step}]} {
        lappend points [format {["M9", %.3f, %.3f]} $x [expr {$y + $dy}]]
      }
      incr bumps
    }
  }
  puts $out "# $net_name: $bumps bumps"
  puts $out "sources.$net_name = \[[join $points {, }]\]"
}
close $out
