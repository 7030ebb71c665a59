source flow/scripts/load.tcl
source flow/scripts/corners.tcl

# HOLD PASS
# A block routed again as a whole was repaired on global-route estimates, and its extracted route
# reads up to 6 ps worse in hold. The routed database then goes through a second session of this
# script, which only changes the Vt of cells on the paths that still miss hold, so that no wire
# moves. A level that repairs hold before the detailed route with a margin for it sets
# eco_swaps_only, and its repair stage is this pass alone.
set hold_pass [expr {[info exists ::env(FLOW_ECO_HOLD_PASS)] || [info exists eco_swaps_only]}]

# DETAILED ROUTE SESSION
# The repaired database is routed in a session of its own, so that a route that stops can be run
# again from the same database. The nets named in the rip-up list lose their wires first.
if {[info exists ::env(FLOW_ECO_ROUTE)]} {
  read_db $::env(FLOW_ECO_ROUTE)
  set block [ord::get_db_block]
  set ripup_file [open $::env(FLOW_ECO_RIPUP)]
  foreach name [split [string trim [read $ripup_file]] \n] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  close $ripup_file

  # A block routed again as a whole runs the router to its own end, as the routing stage does.
  # Otherwise each pass visits the whole die (about 16 minutes on the ingress), so the router
  # stops after its iteration 5, or after eco_route_passes passes where a level sets it, and any
  # violation left is in its report. The router counts its iterations from 0.
  set_routing_layers -signal $min_routing_layer-$top_routing_layer -clock M4-$top_routing_layer
  if {[info exists eco_route_all]} {
    detailed_route -output_drc [flow_report drc] -drc_report_iter_step 10 -verbose 1
  } else {
    set last_iteration [expr {[info exists eco_route_passes] ? $eco_route_passes - 1 : 5}]
    detailed_route -output_drc [flow_report drc] -droute_end_iter $last_iteration -verbose 1
  }
  set unrouted {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend unrouted [$net getName]
    }
  }
  if {[llength $unrouted] || ![design_is_routed]} {
    utl::error FLW 41 "nets left unrouted ([llength $unrouted] without wires): [lrange $unrouted 0 19]"
  }
  report_design_area > [flow_report area]
  flow_save
  exit
}

# EXTRACTION
# Extraction rewrites every routed wire in the database and drops the router's patches, so it
# runs on the routed database in a session of its own, and this session only reads its SPEF.
set spef $::env(FLOW_DIR)/$::env(FLOW_STAGE)_before.spef
exec env FLOW_SPEF=$spef openroad -no_init -no_splash -exit flow/scripts/extract.tcl >@ stdout 2>@ stderr

flow_open_corners
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$top_routing_layer -clock M4-$top_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$top_routing_layer $routing_adjustment
flow_read_spef $spef
flow_read_constraints
flow_report_corners [flow_report corners_before]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [flow_report drv_before]

if {$hold_pass} {
  # A level that sets eco_swaps_only and names eco_output_flop_vt has its output registers that
  # miss setup on the extraction swapped here too, since that keeps every wire as well.
  if {[info exists eco_swaps_only] && [info exists eco_output_flop_vt]} {
    set block [ord::get_db_block]
    dict for {name master} [flow_late_output_registers $eco_output_flop_vt 0] {
      puts "output register $name: [[[$block findInst $name] getMaster] getName] to $master"
      [$block findInst $name] swapMaster [[ord::get_db] findMaster $master]
    }
  }

  # VT SWAPS FOR HOLD
  # A path with less than hold_target (ps) of hold at any corner slows down: a cell on it takes
  # the next slower Vt (SLVT, LVT, RVT), which keeps its footprint and its wires. A swap stays only
  # where the cell's output keeps swap_setup_margin (ps) of setup and the endpoint's hold grows.
  # This stage's extraction read the ingress's in_valid hold 0.02 ps from sign-off's, so 1 ps of
  # setup is margin enough.
  set hold_target 2.0
  set swap_setup_margin 1.0
  proc slower_vt {master} {
    foreach {from to} {_SL _L _L _R} {
      if {[regsub "_ASAP7_75t${from}\$" $master "_ASAP7_75t${to}" slower]} {
        return $slower
      }
    }
    return ""
  }
  proc swap_for_hold {} {
    global hold_target swap_setup_margin
    set swaps 0
    for {set round 1} {$round <= 8} {incr round} {
      set ends [lmap path [find_timing_paths -path_delay min -scenes [flow_corners] -group_path_count 200 \
        -slack_max $hold_target] {list [get_property $path endpoint] [get_property $path slack] \
        [lmap point [get_property $path points] {get_property $point pin}]}]
      set swapped 0
      foreach end $ends {
        lassign $end endpoint slack pins
        if {[$endpoint is_top_level_port] || [get_property $endpoint slack_min] >= $hold_target} continue
        foreach pin [lrange $pins 1 end-1] {
          if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} continue
          set inst [sta::sta_to_db_inst [$pin instance]]
          set master [[$inst getMaster] getName]
          set slower [slower_vt $master]
          if {$slower eq "" || [get_property $pin slack_max] < $swap_setup_margin} continue
          set before [get_property $endpoint slack_min]
          $inst swapMaster [[ord::get_db] findMaster $slower]
          if {[get_property $pin slack_max] < $swap_setup_margin ||
              [get_property $endpoint slack_min] <= $before} {
            $inst swapMaster [[ord::get_db] findMaster $master]
            continue
          }
          puts [format "hold swap: %s %s to %s, %s %+.1f to %+.1f ps" [$inst getName] $master $slower \
            [get_full_name $endpoint] $before [get_property $endpoint slack_min]]
          incr swaps
          incr swapped
          break
        }
      }
      if {!$swapped} break
    }
    puts "hold swap: $swaps cells to a slower Vt"
  }

  swap_for_hold
  flow_report_corners [flow_report corners_swapped]
  report_checks -path_delay min -scenes [flow_corners] -group_path_count 30 -format end -digits 1 \
    > [flow_report hold_swapped]
  flow_save
  exit
}

# STATE BEFORE REPAIR
set block [ord::get_db_block]
proc cell_state {} {
  global block
  set cells {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} continue
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
      [$inst getPlacementStatus]]
  }
  return $cells
}
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
}
proc net_state {} {
  global block
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set nets [$net getName] [net_pins $net]
  }
  return $nets
}
set before_cells [cell_state]
set before_nets [net_state]

# FILL AND GUIDES
# The fill comes out so that new cells find room. Its places are kept, because the decap cells'
# M1 shapes were there when the router ran, and fill put back elsewhere breaks its spacing.
set fill {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} {
    lappend fill [list [$inst getName] [[$inst getMaster] getName] [$inst getOrient] \
      {*}[$inst getLocation]]
  }
}
remove_fillers

# Every net keeps the guides that the global route left in the database. The detailed router
# needs them to reroute an untouched net that a changed one runs into: with them cleared, it left
# such nets with violations, or without wires, on the bank.
# A level that sets eco_route_all is routed again as a whole instead, since on the ingress the
# incremental route stopped with DRT-1231 on untouched pins. Every signal wire goes here, and the
# global route below gives every net new guides. Clearing the guides by hand first stopped the
# parasitics estimate with EST-0104.
if {[info exists eco_route_all]} {
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
} else {
  global_route -start_incremental
}

# RESET FAN-OUT
# Where a level sets eco_reset_fanout, the reset's buffers that feed only buffers go, and with
# eco_reset_flat_branches every buffer below the first row as well (flow_flatten_reset).
set removed_spans {}
if {[info exists eco_reset_fanout]} {
  set removed_spans [flow_flatten_reset $reset_port [info exists eco_reset_flat_branches]]
}

# TIE CELLS
# Where a level sets eco_split_ties, each tie cell is split into one beside each load.
if {[info exists eco_split_ties]} {
  flow_split_ties
}

# Output ports that still miss setup are driven by port registers on late leaves, since those
# also take the reset. Where a level names eco_output_flop_vt, such a register changes to that Vt
# (flow_late_output_registers).
if {[info exists eco_output_flop_vt]} {
  dict for {name master} [flow_late_output_registers $eco_output_flop_vt 0] {
    puts "output register $name: [[[$block findInst $name] getMaster] getName] to $master"
    [$block findInst $name] swapMaster [[ord::get_db] findMaster $master]
  }
}

# ESTIMATES
# A block that is routed again as a whole is timed from here on a global route of the edited
# layout, so that the repair sees wires on the nets that it and the reset edit changed. The SDC is
# read again on these parasitics, since it picks the reference register by them. The Vt swap above
# is made before, since a master swapped through the database after the estimate stopped the
# repair with EST-0104.
if {[info exists eco_route_all]} {
  global_route -congestion_iterations 100 -congestion_report_file [flow_report congestion_edits]
  estimate_parasitics -global_routing
  flow_read_constraints
  flow_report_corners [flow_report corners_estimated]
  report_checks -path_delay max -scenes slow -from [get_ports $reset_port] -group_path_count 30 \
    -format end -digits 1 > [flow_report reset_estimated]
  global_route -start_incremental
}

# REPAIR
# Timed on the extracted wires of the routed layout, or on the global route where the block is
# routed again as a whole. New nets have no parasitics until they are routed, so slew and timing
# keep a small margin.
repair_design -slew_margin 5 -cap_margin 5
repair_timing -setup -setup_margin 5 -repair_tns 100

# The reset's paths miss setup at SS and pass hold at FF by a few ps only. Where a level sets
# eco_hold_skips_reset, the reset's buffer tree is kept from the hold repair, which put a buffer
# there on the ingress that slowed every flop behind it. A gate's net into a single flop stays
# free, since a buffer there is timed against that flop's own setup.
set reset_nets {}
if {[info exists eco_hold_skips_reset]} {
  set reset_nets [flow_reset_tree_nets $reset_port]
  foreach net $reset_nets {
    $net setDoNotTouch 1
  }
  puts "reset: [llength $reset_nets] nets of the buffer tree kept from the hold repair"
}
repair_timing -hold -hold_margin 4 -setup_margin 0
foreach net $reset_nets {
  $net setDoNotTouch 0
}

# The loads that the repair leaves short of hold get a BUFx2 in front of them where they have
# eco_hold_setup_room (ps) of setup at SS (flow_buffer_late_loads), in eco_hold_passes passes, with
# the loads of the same net within eco_hold_near (ps).
set hold_setup_room [expr {[info exists eco_hold_setup_room] ? $eco_hold_setup_room : 24}]
set hold_passes [expr {[info exists eco_hold_passes] ? $eco_hold_passes : 3}]
set hold_near [expr {[info exists eco_hold_near] ? $eco_hold_near : 0}]
proc buffer_late_loads {} {
  global hold_setup_room hold_passes hold_near
  flow_buffer_late_loads eco_hold 0 $hold_setup_room $hold_passes $hold_near
}
buffer_late_loads

report_checks -path_delay min -scenes fast -group_path_count 50 -format end -digits 1 \
  > [flow_report hold_repaired]
report_checks -path_delay max -scenes slow -group_path_count 50 -format end -digits 1 \
  > [flow_report setup_repaired]

# LEGALIZATION
# Only new and resized cells may move. Every other cell is locked while the legalizer runs and
# gets its own status back afterwards. A cell swapped to another Vt keeps its footprint and pins,
# so it stays where it is with its wires.
proc cell_type {master} {
  regsub {_ASAP7_75t_(L|R|SL)$} $master {} type
  return $type
}
proc legalize_changes {} {
  global block before_cells
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before_cells $name]} continue
    if {[cell_type [lindex [dict get $before_cells $name] 0]] ne [cell_type [[$inst getMaster] getName]]} {
      continue
    }
    if {[$inst getPlacementStatus] in {PLACED SUGGESTED}} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus [lindex [dict get $before_cells [$inst getName]] 2]
  }
  check_placement -verbose
}
legalize_changes

# CHANGED NETS
# A net is rerouted when one of its pins was added, removed, resized or moved since the given
# state. Its old wires and guides are destroyed, and the incremental global route gives it new
# guides.
proc changed_since {cells nets} {
  global block
  set changed {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} continue
    set name [$inst getName]
    if {[dict exists $cells $name]} {
      lassign [dict get $cells $name] master location
      if {[cell_type $master] eq [cell_type [[$inst getMaster] getName]] && $location eq [$inst getLocation]} {
        continue
      }
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set changed [$net getName] 1
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $nets $name] || [dict get $nets $name] ne [net_pins $net]} {
      dict set changed $name 1
    }
  }
  return $changed
}

# The incremental route takes the nets that it was told of, and a net changed only by the
# repair's own edits is not always among them. So one pin of each changed net is connected again.
proc route_changes {report cells nets} {
  global block
  foreach name [dict keys [changed_since $cells $nets]] {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    $net clearGuides
    set iterm [lindex [$net getITerms] 0]
    if {$iterm ne ""} {
      $iterm disconnect
      $iterm connect $net
    }
  }
  global_route -end_incremental -congestion_report_file [flow_report $report]
}
route_changes congestion $before_cells $before_nets

# SECOND REPAIR
# A block routed again as a whole is timed once more on these guides, where every changed net has
# wires, and setup and the late loads are repaired a second time. On the ingress the first round
# left the skid's hold buffers of the tree stage 6 ps short of setup, and loads split off a net
# left the others on it short of hold. The hold repair is not run again, since it made no change.
if {[info exists eco_route_all]} {
  estimate_parasitics -global_routing
  flow_read_constraints
  flow_report_corners [flow_report corners_first]
  set first_cells [cell_state]
  set first_nets [net_state]
  global_route -start_incremental
  repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_buffer_removal
  buffer_late_loads
  legalize_changes
  route_changes congestion_second $first_cells $first_nets
  estimate_parasitics -global_routing
  flow_read_constraints
  flow_report_corners [flow_report corners_routed]
  report_checks -path_delay max -scenes slow -group_path_count 50 -format end -digits 1 \
    > [flow_report setup_routed]
  report_checks -path_delay min -scenes fast -group_path_count 50 -format end -digits 1 \
    > [flow_report hold_routed]
  report_checks -path_delay max -scenes slow -from [get_ports $reset_port] -group_path_count 30 \
    -format end -digits 1 > [flow_report reset_routed]
  report_check_types -max_slew -max_capacitance -max_fanout -violators > [flow_report drv_routed]
}

# The incremental route leaves a net without guides when all its pins lie in one or two routing
# cells. Such a net gets guides on M1 to M3 over its pins' cells, so the detailed router takes it.
proc guide_locally {net} {
  global block
  set grid [$block getGCellGrid]
  set xs [$grid getGridX]
  set ys [$grid getGridY]
  set step_x [expr {[lindex $xs 1] - [lindex $xs 0]}]
  set step_y [expr {[lindex $ys 1] - [lindex $ys 0]}]
  set boxes [lmap iterm [$net getITerms] {$iterm getBBox}]
  lappend boxes {*}[lmap bterm [$net getBTerms] {$bterm getBBox}]
  set x0 [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
  set y0 [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
  set x1 [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
  set y1 [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
  set rect [odb::Rect]
  $rect init [expr {$x0 / $step_x * $step_x}] [expr {$y0 / $step_y * $step_y}] \
    [expr {($x1 / $step_x + 1) * $step_x}] [expr {($y1 / $step_y + 1) * $step_y}]
  set tech [ord::get_db_tech]
  foreach {layer via} {M1 M2 M2 M1 M2 M3 M3 M2 M2 M2 M3 M3} {
    odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via] $rect 0
  }
}

set added 0
set resized 0
set swapped 0
set moved 0
set removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} continue
  set name [$inst getName]
  if {![dict exists $before_cells $name]} {
    incr added
    continue
  }
  lassign [dict get $before_cells $name] master location
  set now [[$inst getMaster] getName]
  if {[cell_type $master] ne [cell_type $now]} {
    incr resized
  } elseif {$location ne [$inst getLocation]} {
    incr moved
  } elseif {$master ne $now} {
    incr swapped
  }
}
dict for {name state} $before_cells {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
set changed_nets [changed_since $before_cells $before_nets]

set local 0
foreach name [dict keys $changed_nets] {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && ![llength [$net getGuides]]} {
    guide_locally $net
    incr local
  }
}
set guided 0
foreach net [$block getNets] {
  if {[llength [$net getGuides]]} {
    incr guided
  }
}
set cells [expr {[dict size $before_cells]}]
set out [open [flow_report changes] w]
puts $out [format "cells before     %6d" $cells]
puts $out [format "added            %6d" $added]
puts $out [format "resized          %6d" $resized]
puts $out [format "swapped Vt       %6d" $swapped]
puts $out [format "moved            %6d" $moved]
puts $out [format "removed          %6d" $removed]
puts $out [format "changed share    %6.2f%%" [expr {100.0 * ($added + $resized + $swapped + $moved + $removed) / $cells}]]
puts $out [format "nets rerouted    %6d" [dict size $changed_nets]]
puts $out [format "nets with guides %6d" $guided]
puts $out [format "guided locally   %6d" $local]
close $out
puts [exec cat [flow_report changes]]

# FILL AND DETAILED ROUTE
# The old fill goes back wherever no new or resized cell now stands. The holes that those cells
# leave in it are filled with the fill cells of the Vt of the cell on their left, since a gap
# takes the implant of its neighbours. filler_placement is not used, because it fills over any
# fill that is already placed.
proc vt_of {master} {
  set vt L
  regexp {_ASAP7_75t_(L|R|SL)$} $master -> vt
  return $vt
}
set changed {}
set row_cells {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set span [list [$box xMin] [$box xMax] [[$inst getMaster] getName]]
  dict lappend row_cells [$box yMin] $span
  set name [$inst getName]
  if {[dict exists $before_cells $name]} {
    lassign [dict get $before_cells $name] master location
    if {[[$inst getMaster] getName] eq $master && $location eq [$inst getLocation]} continue
  }
  dict lappend changed [$box yMin] $span
}
proc overlaps {spans x0 x1} {
  foreach span $spans {
    if {[lindex $span 0] < $x1 && [lindex $span 1] > $x0} {
      return 1
    }
  }
  return 0
}
set restored 0
set open_spans $removed_spans
set row_orient {}
foreach entry $fill {
  lassign $entry name master_name orient x y
  set master [[ord::get_db] findMaster $master_name]
  set x_end [expr {$x + [$master getWidth]}]
  dict set row_orient $y $orient
  if {[dict exists $changed $y] && [overlaps [dict get $changed $y] $x $x_end]} {
    dict lappend open_spans $y [list $x $x_end]
    continue
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr restored
}

set fill_masters {}
foreach vt {L R SL} {
  set masters {}
  foreach type {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    set master [[ord::get_db] findMaster ${type}_ASAP7_75t_$vt]
    lappend masters [list $master [$master getWidth]]
  }
  dict set fill_masters $vt $masters
}
set added_fill 0
dict for {y spans} $open_spans {
  set cells [dict get $row_cells $y]
  foreach span $spans {
    lassign $span x0 x1
    # Walk the old fill's span and fill every stretch that no cell covers.
    set x $x0
    while {$x < $x1} {
      set blocker ""
      foreach cell $cells {
        if {[lindex $cell 0] <= $x && [lindex $cell 1] > $x} {
          set blocker $cell
          break
        }
      }
      if {$blocker ne ""} {
        set x [lindex $blocker 1]
        continue
      }
      set end $x1
      foreach cell $cells {
        if {[lindex $cell 0] > $x && [lindex $cell 0] < $end} {
          set end [lindex $cell 0]
        }
      }
      set vt L
      foreach cell $cells {
        if {[lindex $cell 1] == $x} {
          set vt [vt_of [lindex $cell 2]]
        }
      }
      foreach candidate [dict get $fill_masters $vt] {
        lassign $candidate master width
        if {$width <= $end - $x} break
      }
      set inst [odb::dbInst_create $block $master eco_fill_[incr added_fill]]
      $inst setOrient [dict get $row_orient $y]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      lappend cells [list $x [expr {$x + $width}] [$master getName]]
      set x [expr {$x + $width}]
    }
  }
}
puts "fill: $restored cells back in place, $added_fill added in the holes"
check_placement -verbose
global_connect

# DETAILED ROUTE
# The router can stop with DRT-1231 on a pin that has no access point, on a net that the stage
# did not touch. That net's wires are then destroyed as well, and the route starts again from the
# repaired database, for at most three rounds.
set repaired $::env(FLOW_DIR)/eco_repaired.odb
write_db $repaired
set ripup {}
set ripup_list $::env(FLOW_DIR)/eco_ripup.txt
set route_log $::env(FLOW_DIR)/logs/eco_route.log
# A block routed as a whole has no wires left to destroy, so it gets one round.
set rounds [expr {[info exists eco_route_all] ? 1 : 3}]
for {set round 1} {$round <= $rounds} {incr round} {
  set out [open $ripup_list w]
  puts $out [join $ripup \n]
  close $out
  set failed [catch {exec env FLOW_ECO_ROUTE=$repaired FLOW_ECO_RIPUP=$ripup_list \
    openroad -no_init -no_splash -exit [info script] |& tee $route_log >@ stdout 2>@ stderr} message]
  if {!$failed} break

  set log [open $route_log]
  set pins [regexp -all -inline -- {\[ERROR DRT-1231\] Pin (\S+) does not have access point} [read $log]]
  close $log
  if {![llength $pins]} {
    utl::error FLW 42 "detailed route failed in round $round: $message"
  }
  foreach {line pin} $pins {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      utl::error FLW 45 "DRT-1231 names $pin, which is not in the database"
    }
    set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
    lappend ripup [$net getName]
    puts "round $round: DRT-1231 on $pin, net [$net getName] loses its wires"
  }
  if {$round == $rounds} {
    utl::error FLW 43 "detailed route stops with DRT-1231 after $rounds rounds, on [lsort -unique $ripup]"
  }
}

# The hold pass reads the routed database. Where it fails, the route stands as it is.
if {[info exists eco_route_all] && !$hold_pass} {
  set routed $::env(FLOW_DIR)/eco_routed.odb
  file copy -force $::env(FLOW_OUT) $routed
  if {[catch {exec env FLOW_ECO_HOLD_PASS=1 FLOW_STAGE=eco_hold FLOW_IN=$routed \
      openroad -no_init -no_splash -exit [info script] |& tee $::env(FLOW_DIR)/logs/eco_hold.log \
      >@ stdout 2>@ stderr} message]} {
    file copy -force $routed $::env(FLOW_OUT)
    utl::warn FLW 46 "the hold pass failed and the route stands as it is: $message"
  }
}
