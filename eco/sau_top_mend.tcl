source flow/scripts/load.tcl
source flow/scripts/corners.tcl
source flow/sau_top/backend.tcl
source flow/scripts/route.tcl
source eco/access.tcl
source eco/routed_paths.tcl
source eco/route_views.tcl

# MEND ON THE ROUTED LAYOUT
# The route stage times nothing and may end with markers. On the ECO revision rebuilt on the
# present base, the sign-off of its layout read setup -39.9 ps at SS on 26 writeback outputs (a
# BUFx2 port buffer and an INVx1 behind the register on the worst), 29 pins over the slew limit
# on repeater nets that the route had detoured (place4413/A 697 ps against 320), and the router's
# 70 markers left 5 shorts and 13 M7 spacing faults where writeback wires meet the supply straps
# over the ingress. So the routed layout is extracted, detoured nets get repeaters, slew, setup
# and hold are repaired on the extraction, and the nets of changed cells and the nets at the
# route's markers are routed again from new guides.

# EXTRACTION
# In a session of its own, since extraction drops the router's patches.
set spef $::env(FLOW_DIR)/mend_before.spef
exec env FLOW_SPEF=$spef openroad -no_init -no_splash -exit flow/scripts/extract.tcl >@ stdout 2>@ stderr
top_open 1
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$top_routing_layer -clock M4-$top_routing_layer
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
flow_report_corners [flow_report corners_before]
top_report_timing timing_before

# FROZEN CLOCK TREE
# The ECO keeps the base's clock tree: every clock net and every cell that drives one stay out of
# the repairs.
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  $net setDoNotTouch 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && ![[[$iterm getInst] getMaster] isBlock]} {
      [$iterm getInst] setDoNotTouch 1
    }
  }
}

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
remove_fillers

# REPAIRS
# Repeaters on the detoured nets first (routed_paths.tcl), since the resizer buffers a net's
# Steiner tree and not its route; then slew and capacitance, setup with 10 ps in hand, and hold
# to the edit stage's margin. New nets get estimates, the rest keep their extraction. Setup repair
# neither clones gates nor removes buffers, so that the base's cells stay.
set detours [detour_repeaters 320.0 10.0 100.0 2.0 BUFx12f_ASAP7_75t_R]
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 10 -repair_tns 100 -skip_gate_cloning -skip_buffer_removal
if {[catch {repair_timing -hold -hold_margin $hold_margin -setup_margin 0} message]} {
  utl::warn FLW 82 "hold repair stopped: $message"
}

# Unchanged cells are locked, so that only new and resized cells are legalized.
set locked {}
foreach inst [$block getInsts] {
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
check_placement -verbose

set fill_cells {}
foreach vt {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells

# The flags served the repairs only.
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}

# NETS ROUTED AGAIN
# A cell that is new, moved or of another footprint has its nets routed again (a swap to another
# Vt keeps footprint and wires), and so has every signal net at the route stage's markers. An
# untouched net whose wire crosses a placed cell on M1 or M2 loses its wire too (access.tcl).
# Each gets new guides from an incremental global route (below).
set added 0
set resized 0
set placed {}
set changed {}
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
    if {[list {*}[$inst getLocation] [$inst getOrient]] eq [list $x $y $orient] && $footprint eq $old_footprint} continue
  }
  lappend placed $inst
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed [$net getName] $net
    }
  }
}
set route_markers $::env(FLOW_DIR)/reports/route_drc.rpt
if {![file exists $route_markers]} {
  utl::error FLW 80 "no marker report of the route stage at $route_markers"
}
set marker_nets [flow_marker_nets $route_markers]
foreach net $marker_nets {
  dict set changed [$net getName] $net
}
dict for {name cell} [eco_wires_over $placed] {
  dict set changed $name [$block findNet $name]
}

# GLOBAL ROUTE ON THE ROUTE VIEWS
# The incremental global route runs with the partitions standing as their route views, as the
# global route stage does (route_views.tcl): on the partitions' own views the global router gives
# only five of nine M7 tracks over the ingress, and a first run of this stage on them sent seven
# writeback port nets of resized port buffers round the ingress (wb_mask[10] 179 um for 59 um,
# -74.4 ps at SS on the final stage's extraction). The timer needs each route view's Liberty
# before a partition takes it (routed_paths.tcl).
route_view_libs $::env(FLOW_DIR)
set views [route_view_swap $::env(FLOW_DIR)]
global_route -start_incremental
foreach net [dict values $changed] {
  flow_destroy_wires $net
  set iterm [lindex [$net getITerms] 0]
  if {$iterm ne ""} {
    $iterm disconnect
    $iterm connect $net
  }
}
global_route -end_incremental -congestion_report_file [flow_report congestion]
route_view_restore $views

set out [open [flow_report changes] w]
puts $out [format "repeaters on detoured nets %6d" $detours]
puts $out [format "instances added            %6d" $added]
puts $out [format "instances resized          %6d" $resized]
puts $out [format "instances placed again     %6d" [llength $placed]]
puts $out [format "nets at the route's markers %5d" [llength $marker_nets]]
puts $out [format "nets routed again          %6d" [dict size $changed]]
close $out
puts [exec cat [flow_report changes]]

# GUIDES BESIDE THE STRAPS
# Over the ingress the M7 straps block about ten tracks each, and the ingress's view blocks M6, so
# a wire there cannot leave its track. The writeback pins above the straps' columns need a jog in
# the north strip and in the channel below, which their global route guides (one routing cell
# wide) leave no room for: with those guides the router left the same writeback nets on the
# straps or on one track together over the whole ingress, through 12 passes. So each net at the
# markers gets, beside its own guides, every guide on M5 to M7 widened by guide_margin (um) on
# M5, M6 and M7, within the die. On M5 and M6 the widened guides stop at the partitions' edges:
# with guides over the ingress on M6, the router laid evict_mask[7] on M6 across the ingress's
# obstruction and ended with four shorts there.
set guide_margin 2.0
proc box_minus {box holes} {
  set pieces [list $box]
  foreach hole $holes {
    lassign $hole hx0 hy0 hx1 hy1
    set next {}
    foreach piece $pieces {
      lassign $piece x0 y0 x1 y1
      if {$hx0 >= $x1 || $hx1 <= $x0 || $hy0 >= $y1 || $hy1 <= $y0} {
        lappend next $piece
        continue
      }
      if {$hx0 > $x0} { lappend next [list $x0 $y0 $hx0 $y1] }
      if {$hx1 < $x1} { lappend next [list $hx1 $y0 $x1 $y1] }
      set cx0 [expr {max($x0, $hx0)}]
      set cx1 [expr {min($x1, $hx1)}]
      if {$hy0 > $y0} { lappend next [list $cx0 $y0 $cx1 $hy0] }
      if {$hy1 < $y1} { lappend next [list $cx0 $hy1 $cx1 $y1] }
    }
    set pieces $next
  }
  return $pieces
}
proc widen_guides {nets margin} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set step [expr {round($margin * [$block getDbUnitsPerMicron])}]
  set die [$block getDieArea]
  set layers [lmap name {M5 M6 M7} {$tech findLayer $name}]
  set partitions {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend partitions [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach net $nets {
    set boxes {}
    foreach guide [$net getGuides] {
      if {[$guide getLayer] ni $layers} continue
      set box [$guide getBox]
      lappend boxes [list [expr {max([$die xMin], [$box xMin] - $step)}] [expr {max([$die yMin], [$box yMin] - $step)}] \
        [expr {min([$die xMax], [$box xMax] + $step)}] [expr {min([$die yMax], [$box yMax] + $step)}]]
    }
    foreach box [lsort -unique $boxes] {
      foreach layer $layers {
        set pieces [expr {[$layer getName] eq "M7" ? [list $box] : [box_minus $box $partitions]}]
        foreach piece $pieces {
          odb::dbGuide_create $net $layer $layer [odb::Rect guide_box {*}$piece] 0
        }
      }
    }
  }
}
widen_guides $marker_nets $guide_margin

# DETAILED ROUTE
# Two pieces of seven passes (route.tcl). Between them the nets at the markers lose their wires
# and get widened guides as above.
global_connect
set violations [flow_detailed_route {6} 0 $::env(FLOW_DIR)/mend_piece]
if {$violations > 0} {
  set nets [flow_marker_nets [flow_report drc]]
  foreach net $nets {
    flow_destroy_wires $net
  }
  widen_guides $nets $guide_margin
  puts "route: [llength $nets] nets at the markers lose their wires and get widened guides: [lmap n $nets {$n getName}]"
  flow_detailed_route {6} 0 $::env(FLOW_DIR)/mend_second
}
check_antennas -report_file [flow_report antennas]
if {![design_is_routed]} {
  utl::error FLW 81 "nets left unrouted"
}
flow_save
