source flow/scripts/load.tcl
source flow/scripts/corners.tcl
source flow/sau_top/backend.tcl

top_open 1
set_dont_use $dont_use_cells

# GLOBAL ROUTING LAYERS
# The global router gives the top routing layer no room over a partition whose obstructions reach
# the layer below it: a net from the channel under the ingress to the north strip went round the
# ingress on M7 at the die's edge, and went straight over it once M8 was in the range. So the
# global route here reaches M8 with its capacity adjusted to nothing, which leaves M7 over the
# ingress to the moved writeback bus, and the detailed route stops at M7.
set_routing_layers -signal $min_routing_layer-M8 -clock M4-M8
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_global_routing_layer_adjustment M8 1.0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# STATE BEFORE
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# FROZEN CLOCK TREE
# Every cell that drives a clock net, and the net, keeps out of the repairs.
set clock_cells 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  $net setDoNotTouch 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && ![[[$iterm getInst] getMaster] isBlock]} {
      [$iterm getInst] setDoNotTouch 1
      incr clock_cells
    }
  }
}
puts "frozen: $clock_cells clock cells"

global_route -start_incremental

# NORTH EDGE
# Every pin at the layer and x of the ECO revision's pin order file, as the pins stage places them.
set die [$block getDieArea]
set top [expr {double([$die yMax]) / $dbu}]
set tech [ord::get_db_tech]
set moved_ports {}
foreach line [split [read [open flow/sau_top/pin_order.eco.txt]] "\n"] {
  if {[string match "#*" $line] || $line eq ""} continue
  lassign $line name layer x
  set term [$block findBTerm $name]
  set old [$term getBBox]
  set width [expr {double([[$tech findLayer $layer] getWidth]) / $dbu}]
  place_pin -pin_name $name -layer $layer -location [list $x [expr {$top - 2 * $width}]] \
    -pin_size [list $width [expr {4 * $width}]]
  if {[[$term getBBox] xMin] != [$old xMin]} {
    lappend moved_ports $term
  }
}
puts "pins: [llength $moved_ports] north pins moved"

# WRITEBACK PORT BUFFERS
# Each port buffer of the writeback group moves from the east end to the north strip beside its
# new pin, so the port's own net stays short, and the long way west lies on the net behind it,
# where the design-rule repair puts repeaters.
set strip_y [expr {$top - $north_strip / 2}]
set moved_buffers 0
foreach term $moved_ports {
  if {![string match wb_* [$term getName]]} continue
  set iterms [[$term getNet] getITerms]
  if {[llength $iterms] != 1} {
    utl::error FLW 70 "[$term getName] has [llength $iterms] cells on its net, not one port buffer"
  }
  set inst [[lindex $iterms 0] getInst]
  set x [expr {double([[$term getBBox] xMin]) / $dbu}]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($strip_y * $dbu)}]
  $inst setPlacementStatus PLACED
  incr moved_buffers
}
puts "buffers: $moved_buffers writeback port buffers moved"

# NETS OPEN TO REPAIR
# The nets of the moved pins and of every cell on them. Every other net and cell keeps out of the
# repairs, so that the repairs, which time on estimates, leave the extracted base alone.
set open_nets {}
foreach term $moved_ports {
  dict set open_nets [[$term getNet] getName] 1
  foreach iterm [[$term getNet] getITerms] {
    foreach other [[$iterm getInst] getITerms] {
      set net [$other getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ne "CLOCK"} {
        dict set open_nets [$net getName] 1
      }
    }
  }
}
set open_cells {}
foreach name [dict keys $open_nets] {
  foreach iterm [[$block findNet $name] getITerms] {
    dict set open_cells [[$iterm getInst] getName] 1
  }
}
foreach net [$block getNets] {
  if {![dict exists $open_nets [$net getName]] && ![$net isSpecial]} {
    $net setDoNotTouch 1
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![dict exists $open_cells [$inst getName]] && ![$master isBlock] && ![$master isFiller]} {
    $inst setDoNotTouch 1
  }
}
puts "open: [dict size $open_nets] nets and [dict size $open_cells] cells"

# Unchanged cells are locked, so that only new, moved and resized cells are legalized.
proc place_new_cells {before} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED" &&
        [lrange [dict get $before $name] 0 2] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# REPAIR ON PLACEMENT ESTIMATES
# The moved nets lose their wires, and one pin of each is connected again so that the incremental
# global route takes it up. The repairs time them on Steiner estimates: on global-route estimates
# every repeater made the router reroute its dirty nets through the crowded north strip, which took
# minutes a repeater. The wires are estimated on M6, where the long ones run, with the layer value
# that the top's global route stage fits to the extraction.
remove_fillers
place_new_cells $before
foreach name [dict keys $open_nets] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set iterm [lindex [$net getITerms] 0]
  $iterm disconnect
  $iterm connect $net
}
set_layer_rc -layer M6 -resistance 0.0186 -capacitance 0.2026
set_wire_rc -signal -layer M6
estimate_parasitics -placement
top_report_timing timing_before_repair
repair_design -slew_margin 20 -cap_margin 20
place_new_cells $before
repair_timing -setup -setup_margin 10 -repair_tns 100
if {[catch {repair_timing -hold -hold_margin $hold_margin -setup_margin 0} message]} {
  utl::warn FLW 71 "hold repair stopped: $message"
}
place_new_cells $before
check_placement -verbose
flow_report_corners [flow_report corners]
top_report_timing timing
source $platform/setRC.tcl

# FILL
set fill_cells {}
foreach vt {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells

# CHANGED NETS
# A net of a moved pin, or of a cell that is new, moved or of another footprint, loses its wires.
set changed {}
foreach term $moved_ports {
  dict set changed [[$term getNet] getName] 1
}
set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} continue
  set master [[$inst getMaster] getName]
  if {![dict exists $before [$inst getName]]} {
    incr added
  } else {
    lassign [dict get $before [$inst getName]] old_master x y orient
    regsub {_ASAP7_75t_(L|R|SL)$} $master {} footprint
    regsub {_ASAP7_75t_(L|R|SL)$} $old_master {} old_footprint
    if {$master ne $old_master} {
      incr resized
    }
    set same_place [expr {[list {*}[$inst getLocation] [$inst getOrient]] eq [list $x $y $orient]}]
    if {!$same_place} {
      incr moved
    }
    if {$same_place && $footprint eq $old_footprint} continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed [$net getName] 1
    }
  }
}
foreach name [dict keys $changed] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set out [open [flow_report changes] w]
puts $out [format "north pins moved      %6d" [llength $moved_ports]]
puts $out [format "instances added       %6d" $added]
puts $out [format "instances resized     %6d" $resized]
puts $out [format "instances moved       %6d" $moved]
puts $out [format "nets routed again     %6d" [dict size $changed]]
close $out
puts [exec cat [flow_report changes]]

# GLOBAL ROUTE
# The router's congestion markers are counted by region into a report, and the database is saved
# before the detailed route.
global_route -end_incremental -allow_congestion -congestion_report_file [flow_report congestion]
set regions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend regions [list [$inst getName] [$inst getBBox]]
  }
}
set out [open [flow_report congestion_regions] w]
foreach category [$block getMarkerCategories] {
  foreach kind [$category getMarkerCategories] {
    set counts {}
    foreach marker [$kind getMarkers] {
      set box [$marker getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set where "top [expr {int($y / $dbu / 10) * 10}] um"
      foreach region $regions {
        lassign $region name bbox
        if {$x >= [$bbox xMin] && $x <= [$bbox xMax] && $y >= [$bbox yMin] && $y <= [$bbox yMax]} {
          set where "over $name"
        }
      }
      dict incr counts $where
    }
    dict for {where count} $counts {
      puts $out [format "%-24s %-36s %6d" [$kind getName] $where $count]
    }
  }
}
close $out
write_db $::env(FLOW_DIR)/eco_groute.odb

# DETAILED ROUTE
# The router can stop with DRT-1231 on a pin without an access point, also on a net that was not
# touched here. That net loses its wires too, and the route starts again.
global_connect
set_routing_layers -signal $min_routing_layer-$top_routing_layer -clock M4-$top_routing_layer
set route_log [flow_report route_log]
set route [list detailed_route -output_drc [flow_report drc] -droute_end_iter 10 -verbose 1]
for {set attempt 1} {[catch {tee -file $route_log $route} message]} {incr attempt} {
  set file [open $route_log]
  set log [read $file]
  close $file
  if {$attempt > 3 || ![regexp {Pin (\S+)/(\S+) does not have access point} $log -> inst_name pin]} {
    utl::error FLW 72 "detailed route stopped: $message"
  }
  set net [[[$block findInst $inst_name] findITerm $pin] getNet]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts "route: no access point at $inst_name/$pin, [$net getName] is routed again"
}
check_antennas -report_file [flow_report antennas]
if {![design_is_routed]} {
  utl::error FLW 73 "nets left unrouted"
}

# The flags served this session only.
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
flow_save
