source flow/scripts/load.tcl
read_db $::env(FLOW_IN)

# OUTLINES AND MARKERS
# One line per object for the picture script: kind and box in database units. The global router's
# congestion markers are written by direction.
set block [ord::get_db_block]
set out [open $::env(FLOW_OUT) w]
puts $out "die [[$block getDieArea] xMin] [[$block getDieArea] yMin] [[$block getDieArea] xMax] [[$block getDieArea] yMax]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [string match TAPCELL* [$master getName]]} continue
  set box [$inst getBBox]
  puts $out "[expr {[$master isBlock] ? "macro" : "cell"}] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      puts $out "pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
}
set count 0
foreach category [$block getMarkerCategories] {
  foreach kind [$category getMarkerCategories] {
    set direction [string tolower [lindex [$kind getName] 0]]
    foreach marker [$kind getMarkers] {
      set box [$marker getBBox]
      puts $out "$direction [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      incr count
    }
  }
}
close $out
puts "congestion markers: $count"
