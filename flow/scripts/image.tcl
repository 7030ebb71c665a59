source flow/scripts/load.tcl
read_db $::env(FLOW_IN)

# OUTLINES
# One line per object for the picture script: kind and box in database units.
set block [ord::get_db_block]
set out [open $::env(FLOW_OUT) w]
puts $out "die [[$block getDieArea] xMin] [[$block getDieArea] yMin] [[$block getDieArea] xMax] [[$block getDieArea] yMax]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[regexp {^(SDF|DFF|ICG)} $name]} {
    set kind register
  } elseif {[regexp {^TAPCELL} $name]} {
    set kind tap
  } else {
    set kind cell
  }
  set box [$inst getBBox]
  puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      puts $out "pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
}

# CONGESTION MARKERS
# With FLOW_MARKERS set, the global router's congestion markers follow, by direction. A database
# that was routed before also carries the detailed router's markers (category DRC); those are no
# congestion, so they are counted in the log and not drawn.
if {[info exists ::env(FLOW_MARKERS)]} {
  set count 0
  foreach category [$block getMarkerCategories] {
    foreach kind [$category getMarkerCategories] {
      set direction [string tolower [lindex [$kind getName] 0]]
      if {$direction ni {horizontal vertical}} {
        puts "not drawn: [$category getName] / [$kind getName]: [$kind getMarkerCount] markers"
        continue
      }
      foreach marker [$kind getMarkers] {
        set box [$marker getBBox]
        puts $out "$direction [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        incr count
      }
    }
  }
  puts "congestion markers: $count"
}
close $out
