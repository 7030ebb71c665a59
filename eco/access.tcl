# KEPT WIRES OVER PLACED CELLS
# Cells that the edit stage adds, moves or gives another footprint carry this property. The route
# stage finds them by it.
set placed_property eco_placed

proc eco_placed_cells {} {
  global placed_property
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set mark [odb::dbBoolProperty_find $inst $placed_property]
    if {$mark ne "NULL" && [$mark getValue]} {
      lappend cells $inst
    }
  }
  return $cells
}

# Nets that keep a wire on M1 or M2, or a via from either, over one of the cells, as a dict of
# net name to the first cell crossed. Such a wire was routed without the cell's pins, and the
# router must take it up again once it connects them.
proc eco_wires_over {cells} {
  set block [ord::get_db_block]
  set bin 5000
  set bins {}
  foreach inst $cells {
    set box [$inst getBBox]
    set entry [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getName]]
    for {set i [expr {[$box xMin] / $bin}]} {$i <= [$box xMax] / $bin} {incr i} {
      for {set j [expr {[$box yMin] / $bin}]} {$j <= [$box yMax] / $bin} {incr j} {
        dict lappend bins $i,$j $entry
      }
    }
  }

  set crossing {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    $paths begin [$net getWire]
    while {![dict exists $crossing [$net getName]] && [$paths getNextPath $path]} {
      while {[$paths getNextShape $shape]} {
        set box [$shape cget -shape]
        if {[$box isVia]} {
          set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getVia]}]
          set layer [[$via getBottomLayer] getName]
        } else {
          set layer [[$box getTechLayer] getName]
        }
        if {$layer ni {M1 M2}} continue
        set x0 [$box xMin]
        set y0 [$box yMin]
        set x1 [$box xMax]
        set y1 [$box yMax]
        for {set i [expr {$x0 / $bin}]} {$i <= $x1 / $bin} {incr i} {
          for {set j [expr {$y0 / $bin}]} {$j <= $y1 / $bin} {incr j} {
            if {![dict exists $bins $i,$j]} continue
            foreach entry [dict get $bins $i,$j] {
              lassign $entry cx0 cy0 cx1 cy1 name
              if {$x0 < $cx1 && $cx0 < $x1 && $y0 < $cy1 && $cy0 < $y1} {
                dict set crossing [$net getName] $name
              }
            }
          }
        }
      }
    }
  }
  return $crossing
}

# PIN ACCESS CHECK
# The router's pin access step alone. Every pin of a cell, partition and port on a signal net must
# have an access point, and no kept wire may cross a placed cell. A route is started only on a
# layout that passes, because the router stops on a pin without an access point only after hours.
proc eco_check_access {report} {
  set block [ord::get_db_block]
  tee -quiet -variable access_log pin_access
  if {![regexp {#stdCellPinNoAp\s*=\s*(\d+)} $access_log -> cell_pins] ||
      ![regexp {#macroNoAp\s*=\s*(\d+)} $access_log -> partition_pins]} {
    utl::error FLW 74 "pin access wrote no counts of pins without access points"
  }

  set out [open $report w]
  puts $out [format "%-36s %6d" "cell pins without access point" $cell_pins]
  puts $out [format "%-36s %6d" "partition pins without access point" $partition_pins]
  set missing {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [llength [$iterm getPrefAccessPoints]] == 0} {
        lappend missing "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  foreach term [$block getBTerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set points 0
    foreach pin [$term getBPins] {
      incr points [llength [$pin getAccessPoints]]
    }
    if {!$points} {
      lappend missing [$term getName]
    }
  }
  puts $out [format "%-36s %6d" "connected pins without access point" [llength $missing]]
  set placed [eco_placed_cells]
  set crossing [eco_wires_over $placed]
  puts $out [format "%-36s %6d" "placed cells" [llength $placed]]
  puts $out [format "%-36s %6d" "kept wires over placed cells" [dict size $crossing]]
  puts $out ""
  foreach pin $missing {
    puts $out "no access point  $pin"
  }
  dict for {net cell} $crossing {
    puts $out "kept wire        $net over $cell"
  }
  close $out

  # A database without placed cells did not come from the edit stage, which always moves the
  # writeback port buffers, so the wires over them cannot be judged.
  set faults [expr {$cell_pins + $partition_pins + [llength $missing] + [dict size $crossing] + ![llength $placed]}]
  if {$faults} {
    utl::error FLW 75 "pin access: $faults faults before the detailed route, see $report"
  }
  puts "pin access: every pin has an access point, [llength $placed] placed cells, no kept wire over them"
}
