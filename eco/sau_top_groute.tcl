source flow/scripts/load.tcl
source flow/sau_top/backend.tcl
source eco/route_views.tcl

# The session loads no timing views, since the route views of the partitions have none.
read_db $::env(FLOW_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $min_routing_layer-$top_routing_layer -clock M4-$top_routing_layer
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# SIGNAL WIRES
# Every signal net is routed afresh, globally here and then in detail. With the base's wires
# kept and only the changed nets routed, the detailed route stalled near 1,400 violations in the
# logic band east of the ingress (x 180 to 300 um, y 140 to 180 um), where most of the ECO's cells
# went. The clock nets keep their wires, since the tree is unchanged.
set fresh 0
set clocks 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[$net getSigType] eq "CLOCK"} {
    incr clocks
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr fresh
  }
}
if {!$clocks} {
  utl::error FLW 77 "no clock net in the database, so the tree's wires cannot be kept"
}
puts "global route: $fresh signal nets lose their wires, $clocks clock nets keep theirs"

# GLOBAL ROUTE
# Every net is routed globally with the partitions' route views in place, so that M7 over the
# ingress counts its tracks. The router's congestion markers stay in the database and are counted
# by region into a report.
set views [route_view_swap $::env(FLOW_DIR)]
pin_access
global_route -allow_congestion -verbose -congestion_report_file [flow_report congestion]
route_view_restore $views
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

flow_save
