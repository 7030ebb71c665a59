source flow/scripts/load.tcl
source flow/scripts/corners.tcl
source flow/scripts/route.tcl

# EXTRACTION
# Extraction rewrites every routed wire and drops the router's patches, so it runs on the routed
# database in a session of its own, and this session only reads its SPEF.
set spef $::env(FLOW_DIR)/eco_before.spef
exec env FLOW_SPEF=$spef openroad -no_init -no_splash -exit flow/scripts/extract.tcl >@ stdout 2>@ stderr

flow_open_corners
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$top_routing_layer -clock M4-$top_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$top_routing_layer $routing_adjustment
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
flow_read_constraints
flow_report_corners [flow_report corners_before]
report_checks -path_delay max -scenes slow -group_path_count 20 -format end -digits 1 \
  > [flow_report setup_before]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set moved {}

# PORT REGISTERS IN SLVT
# Port paths take at most 15% of the period inside the bank, and the three that were left short
# start or end at a port register on a leaf that arrives 15 to 35 ps away from the reference
# register. A port register on a path with less than setup_room (ps) of slack at SS takes its
# SLVT twin, which keeps its footprint and wires. The twin is faster at FF too, so the swap is
# undone where a path into or out of the register keeps less than hold_room (ps) at FF.
# The swaps run before the incremental global route, whose end would take the wires off every
# net of a swapped cell.
set setup_room 5.0
set hold_room 2.0
set registers {}
foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 200 -slack_max $setup_room] {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  if {[$end is_top_level_port]} {
    dict set registers [get_full_name [$start instance]] 1
  } elseif {[$start is_top_level_port]} {
    dict set registers [get_full_name [$end instance]] 1
  }
}
set swapped {}
foreach name [dict keys $registers] {
  set master [get_property [get_cells $name] ref_name]
  regsub {_ASAP7_75t_(L|R)$} $master {_ASAP7_75t_SL} twin
  if {$twin ne $master} {
    replace_cell [get_cells $name] $twin
    dict set swapped $name $master
  }
}
foreach name [dict keys $swapped] {
  set hold 1e9
  foreach direction {-from -to} {
    set path [lindex [find_timing_paths $direction [get_cells $name] -path_delay min -scenes fast] 0]
    if {$path ne ""} {
      set hold [expr {min($hold, [get_property $path slack])}]
    }
  }
  if {$hold < $hold_room} {
    replace_cell [get_cells $name] [dict get $swapped $name]
    dict unset swapped $name
    puts [format "slvt: %s stays, hold %.1f ps at FF with the twin" $name $hold]
  } else {
    puts [format "slvt: %s from %s, hold %.1f ps at FF" $name [dict get $swapped $name] $hold]
  }
}

global_route -start_incremental

# MACRO CLOCK BUFFERS ONTO THE STRAPS
# Each pin channel's macro clock buffer switches on every edge through the M1 and M2 rails of the
# first row above the macros. As a BUFx16f on four macro clock pins it drew about 50 uW, and
# between straps 5.4 um apart it gave the sign-off's worst drop (4.31 mV on VSS at
# macro_clkbuf_2). A buffer farther than a quarter of that pitch from a strap trades places with
# the nearest cell of the same width in its row that spans a VDD and a VSS strap. Its partner is
# fill or a signal cell, never a clock cell. The macro clock gates stay fixed beside their pins.
set strap_reach 1.35
set partner_reach 8.0
set straps {}
foreach supply {VDD VSS} {
  set centres {}
  foreach bpin [[$block findBTerm $supply] getBPins] {
    foreach box [$bpin getBoxes] {
      lappend centres [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
  dict set straps $supply [lsort -integer $centres]
}

proc spans_strap {box supply} {
  global straps
  foreach x [dict get $straps $supply] {
    if {$x > [$box xMin] && $x < [$box xMax]} {
      return 1
    }
  }
  return 0
}

# A cell on a net with a non-default rule stays, because the incremental route may drop the
# rule (GRT-0273 on the register tree's trunk in a trial).
proc has_rule {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getNonDefaultRule] ne "NULL"} {
      return 1
    }
  }
  return 0
}

proc is_clock_cell {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# A path through the pins starts at an input or ends at an output, so that the bank's timing view
# counts them. (Given a net in place of its driver pin, the timer crashed.)
proc on_port_path {pins} {
  if {[llength [find_timing_paths -from [all_inputs] -through $pins -path_delay min_max]]} {
    return 1
  }
  if {[llength [find_timing_paths -through $pins -to [all_outputs] -path_delay min_max]]} {
    return 1
  }
  return 0
}

set macro_buffers {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin $macro_clock_pins {
    set gate [[[$inst findITerm $pin] getNet] getFirstOutput]
    set buffer [[[[$gate getInst] findITerm CLK] getNet] getFirstOutput]
    dict set macro_buffers [[$buffer getInst] getName] 1
  }
}

foreach name [dict keys $macro_buffers] {
  set buffer [$block findInst $name]
  set box [$buffer getBBox]
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  set distance [tcl::mathfunc::min {*}[lmap x [dict get $straps VSS] {expr {abs($x - $centre)}}]]
  if {$distance <= $strap_reach * $dbu || [has_rule $buffer]} continue
  set partner ""
  set best [expr {$partner_reach * $dbu}]
  foreach other [$block getInsts] {
    set other_box [$other getBBox]
    if {$other eq $buffer || [$other_box yMin] != [$box yMin]} continue
    if {[$other_box getDX] != [$box getDX] || [$other getOrient] ne [$buffer getOrient]} continue
    if {[$other isFixed] || [is_clock_cell $other] || [has_rule $other]} continue
    if {![spans_strap $other_box VDD] || ![spans_strap $other_box VSS]} continue
    set offset [expr {abs([$other_box xMin] - [$box xMin])}]
    if {$offset < $best} {
      set best $offset
      set partner $other
    }
  }
  if {$partner eq ""} {
    puts "supply: $name is [expr {double($distance) / $dbu}] um from a strap and has no partner"
    continue
  }
  set here [$buffer getLocation]
  $buffer setLocation {*}[$partner getLocation]
  $partner setLocation {*}$here
  lappend moved $buffer $partner
  puts "supply: $name to [expr {double([lindex [$buffer getLocation] 0]) / $dbu}] um, [$partner getName] takes its place"
}

# GATES AWAY FROM THEIR REGISTER
# A register input still short after the swap, driven over a long wire by a gate of one load,
# gets that gate moved beside it into the fill, when the gate's other inputs have other_room
# (ps) of slack for the longer wires that they then drive. rst_n reaches evt_conflict through
# an AND4 that stood 30 um from the register.
set gate_reach 10.0
set other_room 50.0
set fill_by_row {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} {
    set box [$inst getBBox]
    dict lappend fill_by_row [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
}

proc vt_of {master_name} {
  set vt L
  regexp {_ASAP7_75t_(L|R|SL)$} $master_name -> vt
  return $vt
}

proc fill_span {x0 x1 y orient vt} {
  global block fill_cells fill_count
  set masters {}
  foreach name $fill_cells {
    if {[vt_of $name] eq $vt} {
      set master [[ord::get_db] findMaster $name]
      lappend masters [list $master [$master getWidth]]
    }
  }
  set masters [lsort -integer -decreasing -index 1 $masters]
  set x $x0
  while {$x < $x1} {
    foreach candidate $masters {
      lassign $candidate master width
      if {$width <= $x1 - $x} break
    }
    set inst [odb::dbInst_create $block $master eco_fill_[incr fill_count]]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set x [expr {$x + $width}]
  }
}

proc left_vt {x y} {
  global block
  set vt L
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box yMin] == $y && [$box xMax] == $x} {
      set vt [vt_of [[$inst getMaster] getName]]
    }
  }
  return $vt
}

# The endpoints are taken by name first, since a move below changes the netlist under the timer
# and a path found before it no longer reads (an assertion in the timer's properties).
set fill_count 0
set late_ends {}
foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 200 -slack_max $setup_room] {
  set end [get_property $path endpoint]
  if {![$end is_top_level_port]} {
    lappend late_ends [get_full_name $end]
  }
}
foreach end_name $late_ends {
  set end [get_pins $end_name]
  set driver [lindex [get_pins -of_objects [get_nets -of_objects $end] -filter "direction == output"] 0]
  if {$driver eq ""} continue
  set gate [$driver instance]
  set inst [sta::sta_to_db_inst $gate]
  if {[$inst isFixed] || [[$inst getMaster] isBlock] || [llength [[[$inst findITerm [get_property $driver lib_pin_name]] getNet] getITerms]] != 2} continue
  set load [[sta::sta_to_db_inst [$end instance]] findITerm [get_property $end lib_pin_name]]
  lassign [$load getAvgXY] found load_x load_y
  set box [$inst getBBox]
  set span [expr {abs(([$box xMin] + [$box xMax]) / 2 - $load_x) + abs(([$box yMin] + [$box yMax]) / 2 - $load_y)}]
  if {$span <= $gate_reach * $dbu} continue
  set tight 0
  foreach pin [get_pins -of_objects $gate -filter "direction == input"] {
    set slack [get_property $pin slack_max]
    if {$slack < $other_room && $slack > [get_property $end slack_max] + 1.0} {
      set tight 1
    }
  }
  if {$tight} continue

  # Nearest run of whole fill cells that holds the gate.
  set width [$box getDX]
  set best ""
  dict for {y cells} $fill_by_row {
    set cells [lsort -integer -index 0 $cells]
    for {set i 0} {$i < [llength $cells]} {incr i} {
      set x0 [lindex $cells $i 0]
      set x1 $x0
      set run {}
      for {set j $i} {$j < [llength $cells] && $x1 - $x0 < $width} {incr j} {
        if {[lindex $cells $j 0] != $x1} break
        set x1 [lindex $cells $j 1]
        lappend run [lindex $cells $j 2]
      }
      if {$x1 - $x0 < $width} continue
      set cost [expr {abs($x0 + $width / 2 - $load_x) + abs($y - $load_y)}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $x0 $x1 $y $run]
      }
    }
  }
  if {$best eq ""} continue
  lassign $best cost x0 x1 y run
  set orient [[lindex $run 0] getOrient]
  foreach cell $run {
    odb::dbInst_destroy $cell
  }
  dict set fill_by_row $y [lmap cell [dict get $fill_by_row $y] {
    expr {[lindex $cell 2] in $run ? [continue] : $cell}
  }]
  set old_x [$box xMin]
  set old_y [$box yMin]
  set old_orient [$inst getOrient]
  $inst setOrient $orient
  $inst setLocation $x0 $y
  fill_span [expr {$x0 + $width}] $x1 $y $orient [vt_of [[$inst getMaster] getName]]
  fill_span $old_x [expr {$old_x + $width}] $old_y $old_orient [left_vt $old_x $old_y]
  lappend moved $inst
  puts [format "move: %s %.1f um from %s, to (%.2f, %.2f)" [$inst getName] [expr {double($span) / $dbu}] \
    [get_full_name $end] [expr {double($x0) / $dbu}] [expr {double($y) / $dbu}]]
}
check_placement -verbose

# CHANGED NETS
# Every net of a moved cell loses its wires and guides and gets new guides from the incremental
# global route. One pin of each is connected again, so that the route is told of it.
set changed {}
foreach inst $moved {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed [$net getName] 1
    }
  }
}
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  $net clearGuides
  set iterm [lindex [$net getITerms] 0]
  $iterm disconnect
  $iterm connect $net
}
global_route -end_incremental -congestion_report_file [flow_report congestion]

# A net whose pins lie in one or two routing cells gets no guide from the incremental route.
# It gets guides on M1 to M3 over its pins' cells.
set grid [$block getGCellGrid]
set step_x [expr {[lindex [$grid getGridX] 1] - [lindex [$grid getGridX] 0]}]
set step_y [expr {[lindex [$grid getGridY] 1] - [lindex [$grid getGridY] 0]}]
set tech [ord::get_db_tech]
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {[llength [$net getGuides]]} continue
  set boxes [lmap iterm [$net getITerms] {$iterm getBBox}]
  set x0 [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
  set y0 [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
  set x1 [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
  set y1 [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
  set rect [odb::Rect]
  $rect init [expr {$x0 / $step_x * $step_x}] [expr {$y0 / $step_y * $step_y}] \
    [expr {($x1 / $step_x + 1) * $step_x}] [expr {($y1 / $step_y + 1) * $step_y}]
  foreach {layer via} {M1 M2 M2 M1 M2 M3 M3 M2 M2 M2 M3 M3} {
    odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via] $rect 0
  }
  puts "guides: $name over its pins"
}

set out [open [flow_report changes] w]
puts $out [format "cells moved      %6d" [llength $moved]]
puts $out [format "cells to SLVT    %6d" [dict size $swapped]]
puts $out [format "fill added       %6d" $fill_count]
puts $out [format "nets rerouted    %6d" [dict size $changed]]
puts $out "moved: [lmap inst $moved {$inst getName}]"
puts $out "slvt: [dict keys $swapped]"
puts $out "nets: [dict keys $changed]"
close $out
puts [exec cat [flow_report changes]]

# ROUTE AGAIN OR NOT
# The route is left as the router ended it when no cell moved and the detailed route left no
# marker, since the swaps keep every footprint and wire. Read back from its database, such a
# route passes the sign-off's routing check but shows some 160 markers to a bare check_drc, and
# two repairs of those in ten passes ended with 340 and 890 markers.
set route_markers $::env(FLOW_DIR)/reports/droute_drc.rpt
if {![file exists $route_markers]} {
  utl::error FLW 79 "no marker report of the detailed route at $route_markers"
}

# The router's count can hold markers that its wires in the database do not. On the split leaf's
# route it ended with four shorts on net2565 at data macro 1's pin edge, where the database holds
# no wire of that net, and a check of the database flags nothing on it. Only a marker net that the
# database check flags too makes the stage route again.
set database_markers [flow_report markers_database]
drt::check_drc -output_file $database_markers
set flagged [lmap net [flow_marker_nets $database_markers] {$net getName}]
set held {}
foreach net [flow_marker_nets $route_markers] {
  if {[$net getName] in $flagged} {
    lappend held [$net getName]
  } else {
    puts "route: [$net getName] has router markers that the database check does not show"
  }
}
set route_again [expr {[dict size $changed] > 0 || [llength $held] > 0}]
if {!$route_again} {
  puts "route: no cell moved and no marker of the detailed route is in the database, so its wires stay"
}

# REGISTER FILE PIN EDGES
# A register file's M4 obstruction stops 0.1 um short of its pin edge, so the router may run a
# wire into that strip beside the pins. Where no pin stands there it never found room: the last
# markers of the bank's route (up to 64 passes) sit in it, at the free ends of the edge and in the
# gaps between pin groups, where the macro's supply rails reach into the strip. Each stretch of
# the strip at least pin_edge_gap long with no pin within pin_edge_clearance, and within
# pin_edge_reach (um) of one of the route's markers, gets a routing blockage on M4 while the nets
# at the route's markers are routed afresh. The blockages go once the route is done.
if {$route_again} {
  # The nets at the detailed route's own last markers lose their wires first, so that their new
  # route keeps out of the strip.
  set marker_nets [flow_marker_nets $route_markers]
  # A marker net also loses its non-default rule: in every pass of the bank's route the clock
  # root clknet_0_s8_clk, at double width, ran 9 nm into data macro 2's obstruction at its pin
  # edge, and the sign-off holds a rule net to the LEF's spacing only.
  foreach net $marker_nets {
    flow_destroy_wires $net
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
      puts "pin edges: [$net getName] loses its non-default rule"
    }
  }
  puts "pin edges: [llength $marker_nets] nets at the route's markers lose their wires: [lmap net $marker_nets {$net getName}]"

  set pin_edge_clearance 0.036
  set pin_edge_reach 1.0
  # A kept stretch also covers the pin column beside it and pin_edge_outside (um) past the macro's
  # edge: with the strip alone blocked, the clock root's route still set a via just outside data
  # macro 2's edge whose M4 reached 9 nm into the macro, beside its supply rail, in every pass.
  set pin_edge_outside 0.1
  set pin_edge_outer {}
  set pin_edge_blockages {}
  set pin_edge_gap 0.2
  set m4 [[ord::get_db_tech] findLayer M4]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set width [$master getWidth]
    set height [$master getHeight]
    set obs_x0 $width
    foreach obs [$master getObstructions] {
      if {[$obs getTechLayer] eq $m4} {
        set obs_x0 [expr {min($obs_x0, [$obs xMin])}]
      }
    }
    set pin_x1 0
    set spans {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} continue
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if {[$box getTechLayer] ne $m4 || [$box xMin] != 0} continue
          set pin_x1 [expr {max($pin_x1, [$box xMax])}]
          lappend spans [list [expr {[$box yMin] - round($pin_edge_clearance * $dbu)}] \
            [expr {[$box yMax] + round($pin_edge_clearance * $dbu)}]]
        }
      }
    }
    if {![llength $spans] || $obs_x0 <= $pin_x1} {
      utl::error FLW 77 "[$master getName] has no M4 pin strip on its west edge"
    }
    set free_y 0
    set free {}
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span y0 y1
      if {$y0 - $free_y >= round($pin_edge_gap * $dbu)} {
        lappend free [list $free_y $y0]
      }
      set free_y [expr {max($free_y, $y1)}]
    }
    if {$height - $free_y >= round($pin_edge_gap * $dbu)} {
      lappend free [list $free_y $height]
    }
    lassign [$inst getLocation] x y
    foreach range $free {
      lassign $range y0 y1
      set outside [expr {round($pin_edge_outside * $dbu)}]
      if {[$inst getOrient] eq "MY"} {
        set bx0 [expr {$x + $width - $obs_x0}]
        set bx1 [expr {$x + $width - $pin_x1}]
        set outer [list $bx0 [expr {$x + $width + $outside}]]
      } elseif {[$inst getOrient] eq "R0"} {
        set bx0 [expr {$x + $pin_x1}]
        set bx1 [expr {$x + $obs_x0}]
        set outer [list [expr {$x - $outside}] $bx1]
      } else {
        utl::error FLW 78 "[$inst getName] is placed [$inst getOrient], not R0 or MY"
      }
      set blockage [odb::dbObstruction_create $block $m4 $bx0 [expr {$y + $y0}] $bx1 [expr {$y + $y1}]]
      lappend pin_edge_blockages $blockage
      dict set pin_edge_outer $blockage [list [lindex $outer 0] [expr {$y + $y0}] [lindex $outer 1] [expr {$y + $y1}]]
    }
  }
  # Only the stretches at the detailed route's own last markers keep their blockage. The router
  # reads a blockage as metal and rips every wire that it finds beside one, and the database check
  # does not read blockages, so it cannot tell which stretches hold wires. With a blockage on every
  # free stretch, the bank's route after one rerouted net went from 5 markers to 112 in ten
  # passes, most of them wires against blockages, and a rerouted write-data net ended 31 ps over
  # the slew limit.
  set reach [expr {round($pin_edge_reach * $dbu)}]
  set marker_boxes {}
  set file [open $route_markers]
  foreach {-> x0 y0 x1 y1} [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} [read $file]] {
    lappend marker_boxes [list [expr {round($x0 * $dbu) - $reach}] [expr {round($y0 * $dbu) - $reach}] \
      [expr {round($x1 * $dbu) + $reach}] [expr {round($y1 * $dbu) + $reach}]]
  }
  close $file
  set kept {}
  foreach blockage $pin_edge_blockages {
    set box [$blockage getBBox]
    set near 0
    foreach marker $marker_boxes {
      lassign $marker mx0 my0 mx1 my1
      if {[$box xMin] <= $mx1 && [$box xMax] >= $mx0 && [$box yMin] <= $my1 && [$box yMax] >= $my0} {
        set near 1
        break
      }
    }
    odb::dbObstruction_destroy $blockage
    if {$near} {
      lappend kept [odb::dbObstruction_create $block $m4 {*}[dict get $pin_edge_outer $blockage]]
    }
  }
  puts "pin edges: [llength $kept] of [llength $pin_edge_blockages] blockages on M4 lie at the route's markers and stay"
  set pin_edge_blockages $kept

  # DETAILED ROUTE
  # Each pass visits the whole die (about 3 minutes at four threads), so the router stops after ten
  # (route.tcl).
  global_connect
  flow_detailed_route {9} 0

  # The blockages only steered the route. They are no layout, and sign-off reads them as
  # obstructions beside the wires, so they go.
  foreach blockage $pin_edge_blockages {
    odb::dbObstruction_destroy $blockage
  }
}
set unrouted {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted] || ![design_is_routed]} {
  utl::error FLW 51 "nets left unrouted ([llength $unrouted] without wires): [lrange $unrouted 0 19]"
}

# VT SWAP ON THE ROUTED LAYOUT
# The route above moves wires that the repairs timed on the droute stage's extraction. On the
# bank with its clock gates set back, the tag macros' read addresses went from +20.1 ps on that
# extraction to -2.9 ps at SS after this stage's route (runs/bank-gating.rst). So the routed
# layout is extracted again in a session of its own, and each cell on a path with less than
# setup_room (ps) of slack at SS takes its SLVT twin, which keeps its footprint and wires, for
# up to four rounds. A cell stays when a path through it starts at an input or ends at an output,
# so that the bank's timing view for the top stays as it is, when it is a clock cell or fixed,
# or when hold at FF through it keeps less than hold_room with the twin.
global_connect
set routed_db $::env(FLOW_DIR)/eco_routed.odb
set routed_spef $::env(FLOW_DIR)/eco_routed.spef
write_db $routed_db
exec env FLOW_IN=$routed_db FLOW_SPEF=$routed_spef openroad -no_init -no_splash -exit \
  flow/scripts/extract.tcl >@ stdout 2>@ stderr
foreach corner {slow fast} {
  read_spef -corner $corner $routed_spef
}
set late_swapped {}
for {set round 1} {$round <= 4} {incr round} {
  set cells {}
  foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 50 -slack_max $setup_room] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[$pin is_top_level_port]} continue
      dict set cells [get_full_name [$pin instance]] 1
    }
  }
  set count 0
  foreach name [dict keys $cells] {
    if {[dict exists $late_swapped $name]} continue
    set inst [sta::sta_to_db_inst [get_cells $name]]
    set master [[$inst getMaster] getName]
    regsub {_ASAP7_75t_(L|R)$} $master {_ASAP7_75t_SL} twin
    if {$twin eq $master || [$inst isFixed] || [is_clock_cell $inst]} continue
    set outputs [get_pins -of_objects [get_cells $name] -filter "direction == output"]
    if {[on_port_path $outputs]} {
      puts "vt: $name stays, on a port path"
      continue
    }
    replace_cell [get_cells $name] $twin
    set hold [get_property [lindex [find_timing_paths -through $outputs -path_delay min -scenes fast] 0] slack]
    if {$hold ne "" && $hold < $hold_room} {
      replace_cell [get_cells $name] $master
      puts [format "vt: %s stays, hold %.1f ps at FF with the twin" $name $hold]
      continue
    }
    dict set late_swapped $name $master
    incr count
  }
  set worst [expr {[sta::worst_slack_scene [sta::find_scene slow] max] * 1e12}]
  puts [format "vt: round %d, %d cells to SLVT, worst setup %.1f ps at SS" $round $count $worst]
  if {$count == 0 || $worst >= $setup_room} break
}
# SLEW ON THE ROUTED LAYOUT
# The detailed route can lengthen a net past what the repairs at global route allowed for: it ran
# write_data[10] of data macros 4 and 5 to 351 ps at SS against the SDC's 320 ps, with no pin over
# at global route. The driver of a net with a pin over the limit less slew_room (ps) at SS takes
# its SLVT twin, which keeps its footprint and wires (314 ps on that net), unless hold at FF
# through it then keeps less than hold_room.
set slew_limit 320.0
set slew_room 5.0
set slew_swapped {}
foreach pin [get_pins -filter "direction == input" *] {
  if {[get_property $pin slew_max] <= $slew_limit - $slew_room} continue
  set driver [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
  if {$driver eq ""} continue
  set name [get_full_name [$driver instance]]
  if {[dict exists $slew_swapped $name]} continue
  set inst [sta::sta_to_db_inst [get_cells $name]]
  set master [[$inst getMaster] getName]
  regsub {_ASAP7_75t_(L|R)$} $master {_ASAP7_75t_SL} twin
  if {$twin eq $master || [$inst isFixed] || [is_clock_cell $inst]} {
    puts [format "slew: %s at %.1f ps, driver %s has no twin to take" [get_full_name $pin] [get_property $pin slew_max] $name]
    continue
  }
  replace_cell [get_cells $name] $twin
  set hold [get_property [lindex [find_timing_paths -through $driver -path_delay min -scenes fast] 0] slack]
  if {$hold ne "" && $hold < $hold_room} {
    replace_cell [get_cells $name] $master
    puts [format "slew: %s stays, hold %.1f ps at FF with the twin" $name $hold]
    continue
  }
  dict set slew_swapped $name $master
  puts [format "slew: %s to SLVT, %s now at %.1f ps" $name [get_full_name $pin] [get_property $pin slew_max]]
}

set out [open [flow_report changes] a]
puts $out [format "cells to SLVT for slew    %4d" [dict size $slew_swapped]]
puts $out [format "cells to SLVT after the route %4d" [dict size $late_swapped]]
puts $out "slvt after the route: [dict keys $late_swapped]"
close $out
file delete $routed_db

# FILL IN THE CHANNEL MOUTHS
# The placement blockages over the data channels' mouths kept the fill out as well, so the
# n-wells of those rows broke at every mouth, and one stretch between two mouths reached no tap.
# The blockages above the macro row go, and plain filler fills the rows. It carries only the
# rails' M1, which the grid already draws there, so it goes in after the route.
set macro_top [tcl::mathfunc::max {*}[lmap inst [$block getInsts] {
  expr {[[$inst getMaster] isBlock] ? [[$inst getBBox] yMax] : [continue]}
}]]
set mouths 0
foreach blockage [$block getBlockages] {
  if {[[$blockage getBBox] yMin] > $macro_top} {
    odb::dbBlockage_destroy $blockage
    incr mouths
  }
}
filler_placement [lsearch -all -inline $fill_cells FILLER*]
check_placement -verbose
puts "fill: $mouths mouth blockages removed and their rows filled"
report_design_area > [flow_report area]

flow_save
