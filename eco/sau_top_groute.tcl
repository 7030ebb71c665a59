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

# FIRST ITERATION
# The changed nets have no wires since the edit stage. They are routed once without the overflow
# iterations, against the base's wires of every other net and the clock wires. Where a layer of a
# routing cell then overflows is the congested region, reported by region and layer.
set categories [lmap category [$block getMarkerCategories] {$category getName}]
global_route -allow_congestion -congestion_iterations 0
set grid [$block getGCellGrid]
set columns [$grid getGridX]
set rows [$grid getGridY]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match ${ingress_macro}* $master]} {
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

set overflowing {}
set by_region {}
foreach level {2 3 4 5 6 7} {
  set layer [[ord::get_db_tech] findRoutingLayer $level]
  for {set column 0} {$column < [llength $columns]} {incr column} {
    for {set row 0} {$row < [llength $rows]} {incr row} {
      set over [expr {[$grid getUsage $layer $column $row] - [$grid getCapacity $layer $column $row]}]
      if {$over > 0} {
        dict set overflowing $level,$column,$row 1
        set key "[region_of [lindex $columns $column] [lindex $rows $row]]|[$layer getName]"
        if {![dict exists $by_region $key]} {
          dict set by_region $key {0 0}
        }
        lassign [dict get $by_region $key] tracks cells
        dict set by_region $key [list [expr {$tracks + $over}] [incr cells]]
      }
    }
  }
}
set out [open [flow_report overflow_first] w]
puts $out [format "%-32s %-5s %10s %8s" region layer "overflow" cells]
foreach key [lsort [dict keys $by_region]] {
  lassign [split $key |] region layer
  puts $out [format "%-32s %-5s %10.0f %8d" $region $layer {*}[dict get $by_region $key]]
}
close $out
puts "congested region: [dict size $overflowing] routing cells overflow by layer"
foreach category [$block getMarkerCategories] {
  if {[$category getName] ni $categories} {
    odb::dbMarkerCategory_destroy $category
  }
}

# NETS OF THE REGION
# An untouched net that keeps a wire on a layer through an overflowing cell of that layer loses
# it, and so does every net with a wire in the band east of the ingress and the channel under it,
# where the detailed route stalled near 1,400 violations around the base's wires. With every net
# routed afresh in one route, the overflow iterations detoured 1,434 nets, most of which the ECO
# does not touch, and the writeback outputs came out 689.6 ps late at SS.
proc crosses_region {net} {
  global overflowing columns rows band
  lassign $band band_x0 band_y0 band_x1 band_y1
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  $paths begin [$net getWire]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $shape]} {
      set box [$shape cget -shape]
      if {[$box isVia]} continue
      if {[$box xMin] < $band_x1 && $band_x0 < [$box xMax] && [$box yMin] < $band_y1 && $band_y0 < [$box yMax]} {
        return 1
      }
      set level [[$box getTechLayer] getRoutingLevel]
      for {set column [expr {max(0, [lsearch -integer -sorted -bisect $columns [$box xMin]])}]} \
          {$column < [llength $columns] && [lindex $columns $column] < [$box xMax]} {incr column} {
        for {set row [expr {max(0, [lsearch -integer -sorted -bisect $rows [$box yMin]])}]} \
            {$row < [llength $rows] && [lindex $rows $row] < [$box yMax]} {incr row} {
          if {[dict exists $overflowing $level,$column,$row]} {
            return 1
          }
        }
      }
    }
  }
  return 0
}

foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[string match ${bank_macro}* [[$inst getMaster] getName]] && (![info exists bank_top] || [$box yMax] > $bank_top)} {
    set bank_top [$box yMax]
  }
}
set band [list [$ingress xMax] $bank_top [[$block getDieArea] xMax] [$ingress yMax]]
set freed 0
set kept 0
set clocks 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[$net getSigType] eq "CLOCK"} {
    incr clocks
    continue
  }
  if {[$net getWire] eq "NULL"} continue
  if {[crosses_region $net]} {
    odb::dbWire_destroy [$net getWire]
    incr freed
  } else {
    incr kept
  }
}
if {!$clocks} {
  utl::error FLW 77 "no clock net in the database, so the tree's wires cannot be kept"
}
puts "global route: $freed nets of the congested region lose their wires, $kept keep the base's,\
  $clocks clock nets keep theirs"

# WRITEBACK AND RESPONSE CHAINS FIRST
# The nets from each writeback and response output back to its register or partition pin are
# routed first, alone with the base's wires, with the overflow iterations. Every other net
# without a wire, changed or of the region, is taken out of the block meanwhile, so that the
# moved writeback bus takes the shortest free tracks. Every net of this route lies on an output
# path, so all count as critical, and the layer assignment weighs their resistance. A net with a
# port stays, since connecting a port again in an incremental route stops the session (ORD-2008).
set chains {}
foreach term [$block getBTerms] {
  if {[$term getIoType] ne "OUTPUT" || ![regexp {^(wb|rsp)_} [$term getName]]} continue
  set net [$term getNet]
  while {$net ne "NULL" && ![dict exists $chains [$net getName]]} {
    dict set chains [$net getName] 1
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || [[$driver getMaster] isBlock] || [regexp {^(SDF|DFF)} [[$driver getMaster] getName]]} break
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    set net [expr {[llength $inputs] == 1 ? [lindex $inputs 0] : "NULL"}]
  }
}
set detached {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK} || [$net getWire] ne "NULL"} continue
  if {[dict exists $chains [$net getName]] || [llength [$net getBTerms]] || [llength [$net getITerms]] < 2} continue
  lappend detached [list [$net getName] [$net getSigType] [$net getITerms]]
  odb::dbNet_destroy $net
}
puts "global route: [dict size $chains] nets on output paths first, [llength $detached] after them"
global_route -allow_congestion -verbose -critical_nets_percentage 100 -resistance_aware \
  -congestion_report_file [flow_report congestion_chains]

# EVERY OTHER NET AFTER
# They are connected again and routed incrementally around the chains.
global_route -start_incremental
foreach entry $detached {
  lassign $entry name type iterms
  set net [odb::dbNet_create $block $name]
  $net setSigType $type
  foreach iterm $iterms {
    $iterm connect $net
  }
}
global_route -end_incremental -allow_congestion -verbose -resistance_aware -congestion_report_file [flow_report congestion]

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
