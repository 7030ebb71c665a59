source flow/scripts/load.tcl
source flow/sau_top/backend.tcl
source eco/route_views.tcl

# GLOBAL ROUTER'S CAPACITY AT THE NAMED CUTS
# The top without its cells and signal nets, in this session only, is routed globally as the ECO
# routes it, once with the partitions' views and once with the route views. The free capacity
# that the router reports for each routing cell along a cut is summed by layer.
read_db $::env(FLOW_IN)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    odb::dbInst_destroy $inst
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    odb::dbNet_destroy $net
  }
}
set_routing_layers -signal $min_routing_layer-$top_routing_layer
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# CUTS
# As in the track budget: the middle of each pin group and the boundaries between groups of the
# ECO's pin order, the ingress's east edge, and the middle of the ingress.
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] getName] eq $ingress_macro} {
    set ingress $box
  } elseif {![info exists bank0] || [$box yMin] > [$bank0 yMin] ||
            ([$box yMin] == [$bank0 yMin] && [$box xMin] < [$bank0 xMin])} {
    set bank0 $box
  }
}
set groups {}
foreach line [split [read [open flow/sau_top/pin_order.eco.txt]] "\n"] {
  if {[string match "#*" $line] || $line eq ""} continue
  lassign $line name layer x
  regsub {_.*} $name {} group
  dict lappend groups $group [expr {round($x * $dbu)}]
}
set spans [lsort -integer -index 0 [lmap {group xs} $groups {
  list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] $group
}]]
set vertical_cuts {}
set boundaries {}
foreach span $spans {
  lassign $span low high group
  lappend vertical_cuts [list "middle of $group" [expr {($low + $high) / 2}]]
}
foreach span [lrange $spans 0 end-1] next [lrange $spans 1 end] {
  set at [expr {([lindex $span 1] + [lindex $next 0]) / 2}]
  lappend vertical_cuts [list "between [lindex $span 2] and [lindex $next 2]" $at]
  lappend boundaries $at
}
lappend vertical_cuts [list "east edge of the ingress" [expr {[$ingress xMax] - $dbu}]]
set vertical_cuts [lsort -integer -index 1 $vertical_cuts]
set vertical_segments [list \
  [list "north strip" [$ingress yMax] [[$block getDieArea] yMax]] \
  [list "band over the ingress" [$ingress yMin] [$ingress yMax]] \
  [list "channel under the ingress" [$bank0 yMax] [$ingress yMin]] \
  [list "over bank 0" [$bank0 yMin] [$bank0 yMax]]]
set edges [list [$ingress xMin] {*}$boundaries [$ingress xMax]]
set horizontal_segments [lmap low [lrange $edges 0 end-1] high [lrange $edges 1 end] {
  list "x [format %.1f [expr {double($low) / $dbu}]]-[format %.1f [expr {double($high) / $dbu}]]" $low $high
}]
set middle [expr {([$ingress yMin] + [$ingress yMax]) / 2}]

# Free tracks of a layer in one routing cell, as the router counts them.
proc free_tracks {grid layer column row} {
  set layer [[ord::get_db_tech] findLayer $layer]
  return [expr {max(0, int([$grid getCapacity $layer $column $row] - [$grid getUsage $layer $column $row]))}]
}

proc capacity_report {out title} {
  global block dbu vertical_cuts vertical_segments horizontal_segments middle
  set grid [$block getGCellGrid]
  set xs [$grid getGridX]
  set ys [$grid getGridY]
  puts $out "\n$title"
  puts $out [format "  %-38s %-28s %6s %6s %6s %6s" cut segment M2/M3 M4/M5 M6/M7 all]
  foreach cut $vertical_cuts {
    lassign $cut label at
    set column [lsearch -integer -sorted -bisect $xs $at]
    foreach segment $vertical_segments {
      lassign $segment name low high
      set sums {}
      foreach layer {M2 M4 M6} {
        set total 0
        for {set row 0} {$row < [llength $ys]} {incr row} {
          set y [lindex $ys $row]
          if {$y >= $low && $y < $high} {
            incr total [free_tracks $grid $layer $column $row]
          }
        }
        lappend sums $total
      }
      puts $out [format "  %-38s %-28s %6d %6d %6d %6d" "x = [format %.1f [expr {double($at) / $dbu}]] ($label)" \
        $name {*}$sums [tcl::mathop::+ {*}$sums]]
    }
  }
  set row [lsearch -integer -sorted -bisect $ys $middle]
  foreach segment $horizontal_segments {
    lassign $segment name low high
    set sums {}
    foreach layer {M3 M5 M7} {
      set total 0
      for {set column 0} {$column < [llength $xs]} {incr column} {
        set x [lindex $xs $column]
        if {$x >= $low && $x < $high} {
          incr total [free_tracks $grid $layer $column $row]
        }
      }
      lappend sums $total
    }
    puts $out [format "  %-38s %-28s %6d %6d %6d %6d" "y = [format %.1f [expr {double($middle) / $dbu}]] (ingress)" \
      $name {*}$sums [tcl::mathop::+ {*}$sums]]
  }
}

set out [open $::env(FLOW_OUT) w]
puts $out "Global router's free capacity in tracks, summed over the routing cells along each cut, layers\nM2 to M7 with the flow's adjustments (horizontal layers for a vertical cut, vertical for a horizontal one)"
global_route -allow_congestion
capacity_report $out "Partitions' views"
set views [route_view_swap $::env(FLOW_DIR)]
global_route -allow_congestion
capacity_report $out "Route views"
route_view_restore $views
close $out
