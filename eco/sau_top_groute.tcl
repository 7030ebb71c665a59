source flow/scripts/load.tcl
source flow/scripts/corners.tcl
source flow/sau_top/backend.tcl
source eco/route_views.tcl
source eco/layer_rc.tcl

read_db $::env(FLOW_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $min_routing_layer-$top_routing_layer -clock M4-$top_routing_layer
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# TIMING
# The router ranks nets by slack on placement estimates with the fitted layer values. The timer
# compares the arcs of both masters when a partition changes to its route view, so each route
# view gets the partition's Liberty view of every corner under its own name first.
flow_read_corners
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
eco_fitted_layer_rc
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set partitions [[$inst getMaster] getName] 1
  }
}
foreach master [dict keys $partitions] {
  foreach corner [flow_corners] {
    set path [string map [list CORNER $corner] [lsearch -inline -glob $macro_libs */${master}_CORNER.lib]]
    set source [open $path]
    set text [read $source]
    close $source
    regsub {library\s*\(\s*"?([^)"]+)"?\s*\)} $text {library (\1_route)} text
    regsub "cell\\s*\\(\\s*\"?${master}\"?\\s*\\)" $text "cell (${master}_route)" text
    set copy $::env(FLOW_DIR)/${master}_route_$corner.lib
    set sink [open $copy w]
    puts -nonewline $sink $text
    close $sink
    read_liberty -corner $corner $copy
  }
}
set views [route_view_swap $::env(FLOW_DIR)]
estimate_parasitics -placement
pin_access

# REGIONS OF THE REPORT
foreach inst [$block getInsts] {
  if {[string match ${ingress_macro}* [[$inst getMaster] getName]]} {
    set ingress [$inst getBBox]
  }
}
set regions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend regions [list "over [$inst getName]" [$inst getBBox]]
  }
}

proc region_of {x y} {
  global regions ingress
  foreach region $regions {
    lassign $region name box
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
      return $name
    }
  }
  if {$y >= [$ingress yMax]} {
    return "north strip"
  }
  if {$y >= [$ingress yMin]} {
    return "band east of the ingress"
  }
  return "channels"
}

# ONE ROUTE OF EVERY SIGNAL NET
# The output chains first and the other nets incrementally around them gave no overflow, but on
# the signed-off base the detailed route of those guides started with 73,819 violations (shorts
# on M4 and M6 above all, against 8,467 for the base's own route) and was still near 30,000 after
# three passes. Every signal net is therefore routed in one global route, as the converging route
# of the gated banks' base was, and the nets with the least slack (a fifth, more than the 3,729 on
# the output chains) count as critical, so the router orders them first and weighs their layers'
# resistance.
set freed 0
set clocks 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[$net getSigType] eq "CLOCK"} {
    incr clocks
  } elseif {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr freed
  }
}
if {!$clocks} {
  utl::error FLW 77 "no clock net in the database, so the tree's wires cannot be kept"
}
puts "global route: $freed signal nets lose the base's wires, $clocks clock nets keep theirs"
global_route -allow_congestion -verbose -critical_nets_percentage 20 -resistance_aware \
  -congestion_report_file [flow_report congestion]

# The segments are kept beside the database, so that the outputs can be timed on this route.
write_global_route_segments [file rootname $::env(FLOW_OUT)].segments
route_view_restore $views
set out [open [flow_report congestion_regions] w]
foreach category [$block getMarkerCategories] {
  foreach kind [$category getMarkerCategories] {
    set counts {}
    foreach marker [$kind getMarkers] {
      set box [$marker getBBox]
      dict incr counts [region_of [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    dict for {where count} $counts {
      puts $out [format "%-24s %-36s %6d" [$kind getName] $where $count]
    }
  }
}
close $out
flow_save
