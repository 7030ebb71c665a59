source flow/scripts/load.tcl
source flow/scripts/corners.tcl
source flow/sau_top/backend.tcl
source flow/scripts/route.tcl

# EXTRACTION
# Extraction rewrites every routed wire and drops the router's patches, so it runs on the routed
# database in a session of its own, and this session only reads its SPEF.
set spef $::env(FLOW_DIR)/eco_before.spef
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
flow_report_corners [flow_report corners_before]
top_report_partition_clocks [flow_report partition_clocks_before] [top_register_mean]

set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
remove_fillers
global_route -start_incremental

# PARTITION FEEDS BY VT
# The tree stage balances each partition's flops (clock pin arrival plus its view's insertion) to
# the top's registers on placement estimates, and the routed wires move them. Each partition's
# feed repeaters therefore take together the Vt, of SLVT, LVT and RVT, that brings its flops
# nearest the top's register mean on this extraction. A twin keeps the footprint and the wires.
proc feed_cells_of {pin_name} {
  set cells {}
  set pin [get_pins $pin_name]
  while {1} {
    set driver [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
    if {$driver eq "" || ![string match partition_feed_* [get_full_name [$driver instance]]]} break
    lappend cells [get_full_name [$driver instance]]
    set pin [lindex [get_pins -of_objects [$driver instance] -filter "direction == input"] 0]
  }
  return $cells
}

proc feed_offset {pin_name insertion} {
  return [expr {[top_clock_arrival $pin_name] + $insertion - [top_register_mean]}]
}

set feed_cells {}
foreach entry [top_partition_clocks] {
  lassign $entry name pin master arrival insertion
  set cells [feed_cells_of $pin]
  if {![llength $cells]} {
    utl::error FLW 92 "no feed repeaters found before $pin"
  }
  lappend feed_cells {*}$cells
  set masters [lmap cell $cells {get_property [get_cells $cell] ref_name}]
  set best_vt ""
  set best_offset [feed_offset $pin $insertion]
  set start_offset $best_offset
  foreach vt {SL L R} {
    foreach cell $cells master $masters {
      regsub {_ASAP7_75t_(L|R|SL)$} $master "_ASAP7_75t_$vt" twin
      replace_cell [get_cells $cell] $twin
    }
    set offset [feed_offset $pin $insertion]
    if {abs($offset) < abs($best_offset)} {
      set best_vt $vt
      set best_offset $offset
    }
  }
  foreach cell $cells master $masters {
    set twin $master
    if {$best_vt ne ""} {
      regsub {_ASAP7_75t_(L|R|SL)$} $master "_ASAP7_75t_$best_vt" twin
    }
    replace_cell [get_cells $cell] $twin
  }
  puts [format "feed: %-22s %d repeaters %s, flops %+.1f ps off the top's mean, %+.1f ps before" $name \
    [llength $cells] [expr {$best_vt eq "" ? "kept" : "to $best_vt"}] $best_offset $start_offset]
}

# RESET SYNCHRONIZER IN SHIFT
# In shift the tester drives rst_n in step with scan_clk, so its release reaches the
# synchronizer's reset pins inside their removal window (-50.7 ps at SS, -34.6 ps at FF in the
# first sign-off of the routed top). Function ignores this path's hold, and the flow times
# function only, so two delay cells on the branch to those pins are sized here by hand. Each
# gives about 70 ps at SS and 35 ps at FF.
set reset_delay_cell HB4xp67_ASAP7_75t_R
set reset_pins [get_pins -of_objects [get_cells u_reset.u_sync.*] -filter "lib_pin_name == RESETN"]
foreach index {0 1} {
  insert_buffer -buffer_cell $reset_delay_cell -load_pins $reset_pins \
    -buffer_name reset_release_delay_$index -net_name reset_release_net_$index
}
puts "reset: [llength $reset_pins] synchronizer pins behind two $reset_delay_cell"

# LEAVES OF THE REGISTER TREE
# The free registers' four leaf nets reach flops spread over the band, and on the routed top 37
# of their clock pins had up to 159 ps of slew at SS and 158 ps at TT, where sign-off allows 60.
# Each sink of such a net joins a group of sinks within group_span (um) of the group's first,
# and every group gets a repeater of its own at its centre. The repeater adds about 20 ps, and
# the hold and setup repair below take the new arrivals into account.
set leaf_slew_limit 65.0  ;# ps at SS, about 55 ps at TT
set group_span 20.0
set leaf_repeater BUFx8_ASAP7_75t_SL
set dbu [$block getDbUnitsPerMicron]
set leaf_groups 0
foreach net [get_nets clknet_*__leaf_clk_regs] {
  set sinks [get_pins -of_objects $net -filter "direction == input"]
  set worst 0.0
  foreach sink $sinks {
    set worst [expr {max($worst, [get_property $sink slew_max])}]
  }
  if {$worst <= $leaf_slew_limit} continue
  set placed {}
  foreach sink $sinks {
    set iterm [sta::sta_to_db_pin $sink]
    lassign [$iterm getAvgXY] found x y
    lappend placed [list $x $y $sink]
  }
  set groups {}
  foreach entry [lsort -integer -index 0 $placed] {
    lassign $entry x y sink
    set joined 0
    for {set i 0} {$i < [llength $groups]} {incr i} {
      lassign [lindex $groups $i 0] x0 y0
      if {abs($x - $x0) <= $group_span * $dbu && abs($y - $y0) <= $group_span * $dbu} {
        lset groups $i end+1 $entry
        set joined 1
        break
      }
    }
    if {!$joined} {
      lappend groups [list $entry]
    }
  }
  foreach group $groups {
    set xs [lmap entry $group {lindex $entry 0}]
    set ys [lmap entry $group {lindex $entry 1}]
    set x [expr {double([tcl::mathop::+ {*}$xs]) / [llength $xs] / $dbu}]
    set y [expr {double([tcl::mathop::+ {*}$ys]) / [llength $ys] / $dbu}]
    set repeater [insert_buffer -buffer_cell $leaf_repeater -load_pins [lmap entry $group {lindex $entry 2}] \
      -location [list $x $y] -buffer_name free_leaf_repeater -net_name free_leaf_net]
    foreach iterm [[sta::sta_to_db_inst $repeater] getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        [$iterm getNet] setSigType CLOCK
      }
    }
    incr leaf_groups
  }
  puts [format "leaf: %s, %d sinks up to %.0f ps, %d repeaters" [get_full_name $net] [llength $sinks] \
    $worst [llength $groups]]
}

# REPAIR
# New nets get estimates, the rest keep their extracted parasitics.
repair_design -slew_margin 20 -cap_margin 20

# PARTITION OUTPUTS
# A bank's eviction output gives about 5 ps of slew a femtofarad in its view, 276 ps into the
# 48 fF of a wire up the channel. The resizer finds such a net over the limit on its extracted
# wire, but plans buffers on its own estimate of the wire and against the full limit, 244 ps at the
# far end where the extraction gives 354 ps, and so leaves it. It skips a net whose driver the SDC
# holds constant, though the wire still puts its slew on the loads (470 ps at bank 3's upd_op[1]).
# Each partition output whose loads still read over the limit less a fifth therefore gets a
# buffer beside its pin.
set output_slew_target 256.0  ;# ps, the SDC's limit less a fifth
set output_buffer BUFx12f_ASAP7_75t_L
set output_step [expr {round(1.0 * $dbu)}]
set partitions [get_cells -filter "ref_name == $bank_macro || ref_name == $ingress_macro" *]
foreach pin [get_pins -of_objects $partitions -filter "direction == output"] {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || [get_ports -quiet -of_objects $net] ne ""} continue
  set loads [get_pins -of_objects $net -filter "direction == input"]
  set worst 0.0
  foreach load $loads {
    set worst [expr {max($worst, [get_property $load slew_max])}]
  }
  if {$worst <= $output_slew_target} continue

  # One step outside the partition's edge nearest the pin
  set iterm [sta::sta_to_db_pin $pin]
  lassign [$iterm getAvgXY] found x y
  set box [[$iterm getInst] getBBox]
  set distances [list [expr {$x - [$box xMin]}] [expr {[$box xMax] - $x}] [expr {$y - [$box yMin]}] \
    [expr {[$box yMax] - $y}]]
  switch [lsearch -exact $distances [tcl::mathfunc::min {*}$distances]] {
    0 {set x [expr {[$box xMin] - $output_step}]}
    1 {set x [expr {[$box xMax] + $output_step}]}
    2 {set y [expr {[$box yMin] - $output_step}]}
    3 {set y [expr {[$box yMax] + $output_step}]}
  }
  insert_buffer -buffer_cell $output_buffer -load_pins $loads -location [list [expr {double($x) / $dbu}] \
    [expr {double($y) / $dbu}]] -buffer_name partition_output_buffer -net_name partition_output_net
  puts [format "output: %s, loads up to %.0f ps, buffer at (%.2f, %.2f)" [get_full_name $pin] $worst \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# TIMING
repair_timing -setup -setup_margin 10 -repair_tns 100
if {[catch {repair_timing -hold -hold_margin $hold_margin -setup_margin 0} message]} {
  utl::warn FLW 53 "hold repair stopped: $message"
}
detailed_placement
check_placement -verbose

# FILL
set fill_cells {}
foreach vt {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells

# CHANGED NETS
# A cell that moved, changed footprint or is new has its nets routed again. A swap to another Vt
# keeps the footprint and the wires.
set moved {}
set added 0
set resized 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} continue
  set master [[$inst getMaster] getName]
  if {![dict exists $before [$inst getName]]} {
    lappend moved $inst
    incr added
    continue
  }
  lassign [dict get $before [$inst getName]] old_master x y orient
  set same_place [expr {[list {*}[$inst getLocation] [$inst getOrient]] eq [list $x $y $orient]}]
  regsub {_ASAP7_75t_(L|R|SL)$} $master {} footprint
  regsub {_ASAP7_75t_(L|R|SL)$} $old_master {} old_footprint
  if {$master ne $old_master} {
    incr resized
  }
  if {!$same_place || $footprint ne $old_footprint} {
    lappend moved $inst
  }
}
set changed {}
foreach inst $moved {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed [$net getName] 1
    }
  }
}
# Each loses its wires, and one pin is connected again so that the incremental route takes it up.
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  set iterm [lindex [$net getITerms] 0]
  $iterm disconnect
  $iterm connect $net
}
global_route -end_incremental -congestion_report_file [flow_report congestion]

set out [open [flow_report changes] w]
puts $out [format "instances added       %6d" $added]
puts $out [format "instances resized     %6d" $resized]
puts $out [format "instances moved/new   %6d" [llength $moved]]
puts $out [format "nets routed again     %6d" [dict size $changed]]
puts $out "feed: $feed_cells"
close $out
puts [exec cat [flow_report changes]]

# DETAILED ROUTE
# Ten passes in one piece (route.tcl), which retries a stop on DRT-1231 on a pin without an
# access point, also on a net that was not touched here, after that net loses its wires.
global_connect
set_routing_layers -signal $min_routing_layer-$top_routing_layer -clock M4-$top_routing_layer
flow_detailed_route {10} 0
check_antennas -report_file [flow_report antennas]
if {![design_is_routed]} {
  utl::error FLW 55 "nets left unrouted"
}

# UPPER MESH
# At the specification's power the drop on the M8 and M9 straps of 25 um pitch is most of the
# top's share, and M9 carries the bumps' current. So each rail gets straps on M8 and M9 at a
# quarter of the grid's pitch, of the grid's width, with the grid's via arrays where they cross
# their rail's M7, M8 and M9 straps. M8 and M9 hold no signal wires, and the new M7 to M8 vias
# stand inside the M7 straps, so routing is unchanged. pdngen set a few straps off its pitch,
# so a new strap is left out where it would come closer than mesh_spacing to a strap of either
# rail.
set mesh_divisions 4
set mesh_spacing [expr {round(0.4 * $dbu)}]
set core [list [[$block getCoreArea] xMin] [[$block getCoreArea] yMin] [[$block getCoreArea] xMax] \
  [[$block getCoreArea] yMax]]

proc mesh_straps {net layer_name} {
  set boxes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $layer_name} {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $boxes
}

proc mesh_overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [list [expr {max($ax0, $bx0)}] [expr {max($ay0, $by0)}] [expr {min($ax1, $bx1)}] [expr {min($ay1, $by1)}]]
}

proc mesh_via {net bottom_layer dx dy} {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] || [$box getDX] != $dx || [$box getDY] != $dy} continue
      set via [$box getBlockVia]
      if {$via ne "NULL" && [[$via getBottomLayer] getName] eq $bottom_layer} {
        return $via
      }
    }
  }
  utl::error FLW 60 "no $bottom_layer via of $dx by $dy on [$net getName]"
}

# Straps of one rail on one layer at a quarter of the grid's most common pitch, across the core.
# Index 0 places vertical straps by x, index 1 horizontal ones by y.
proc mesh_add_straps {swire layer straps others index core divisions spacing} {
  set positions [lsort -integer -unique [lmap box $straps {lindex $box $index}]]
  set gaps {}
  foreach low [lrange $positions 0 end-1] high [lrange $positions 1 end] {
    dict incr gaps [expr {$high - $low}]
  }
  set pitch [lindex [lsort -stride 2 -index 1 -integer -decreasing $gaps] 0]
  set step [expr {$pitch / $divisions}]
  set template [lindex [lsort -index $index -integer $straps] 0]
  set width [expr {[lindex $template [expr {$index + 2}]] - [lindex $template $index]}]
  set first [expr {[lindex $template $index] - (([lindex $template $index] - [lindex $core $index]) / $step) * $step}]
  set added {}
  for {set position $first} {$position + $width <= [lindex $core [expr {$index + 2}]]} {incr position $step} {
    set box $template
    lset box $index $position
    lset box [expr {$index + 2}] [expr {$position + $width}]
    set keep_out [list [expr {[lindex $box 0] - $spacing + 1}] [expr {[lindex $box 1] - $spacing + 1}] \
      [expr {[lindex $box 2] + $spacing - 1}] [expr {[lindex $box 3] + $spacing - 1}]]
    set free 1
    foreach other [concat $straps $others] {
      lassign [mesh_overlap $keep_out $other] x0 y0 x1 y1
      if {$x0 < $x1 && $y0 < $y1} {
        set free 0
        break
      }
    }
    if {!$free} continue
    odb::dbSBox_create $swire $layer {*}$box STRIPE
    lappend added $box
  }
  return $added
}

set mesh_new {M8 {} M9 {}}
set mesh_added {}
foreach net_name {VDD VSS} other_name {VSS VDD} {
  set net [$block findNet $net_name]
  set other [$block findNet $other_name]
  set swire [odb::dbSWire_create $net ROUTED]
  set m7 [mesh_straps $net M7]
  set m8 [mesh_straps $net M8]
  set m9 [mesh_straps $net M9]
  set new8 [mesh_add_straps $swire [[ord::get_db_tech] findLayer M8] $m8 \
    [concat [mesh_straps $other M8] [dict get $mesh_new M8]] 1 $core $mesh_divisions $mesh_spacing]
  set new9 [mesh_add_straps $swire [[ord::get_db_tech] findLayer M9] $m9 \
    [concat [mesh_straps $other M9] [dict get $mesh_new M9]] 0 $core $mesh_divisions $mesh_spacing]
  dict lappend mesh_new M8 {*}$new8
  dict lappend mesh_new M9 {*}$new9

  # Vias where a new strap crosses its rail's straps
  set width8 [expr {[lindex $m8 0 3] - [lindex $m8 0 1]}]
  set width9 [expr {[lindex $m9 0 2] - [lindex $m9 0 0]}]
  set via89 [mesh_via $net M8 $width9 $width8]
  set vias89 0
  foreach strap9 [concat $m9 $new9] new_m9 [concat [lmap box $m9 {expr 0}] [lmap box $new9 {expr 1}]] {
    foreach strap8 [concat $m8 $new8] new_m8 [concat [lmap box $m8 {expr 0}] [lmap box $new8 {expr 1}]] {
      if {!$new_m9 && !$new_m8} continue
      lassign [mesh_overlap $strap9 $strap8] x0 y0 x1 y1
      if {$x1 - $x0 != $width9 || $y1 - $y0 != $width8} continue
      odb::dbSBox_create $swire $via89 [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] STRIPE
      incr vias89
    }
  }
  set vias78 0
  set placed {}
  foreach strap8 $new8 {
    foreach strap7 $m7 {
      lassign $strap7 sx0 sy0 sx1 sy1
      lassign [mesh_overlap $strap7 $strap8] x0 y0 x1 y1
      if {$x1 - $x0 != $sx1 - $sx0 || $y1 - $y0 != $width8 || $sx1 - $sx0 < $width8 / 4} continue
      set centre [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
      if {[dict exists $placed $centre]} continue
      dict set placed $centre 1
      odb::dbSBox_create $swire [mesh_via $net M7 [expr {$x1 - $x0}] $width8] {*}$centre STRIPE
      incr vias78
    }
  }
  lappend mesh_added "$net_name: [llength $new8] M8 and [llength $new9] M9 straps, $vias78 M7-M8 and $vias89 M8-M9 vias"
}
foreach line $mesh_added {
  puts "mesh: $line"
}
check_power_grid -net VDD
check_power_grid -net VSS

# VT SWAP FOR HOLD ON THE ROUTED LAYOUT
# The hold repair above times its new cells without wires. On the top rebuilt on the split-leaf
# bank, two scan paths between free register leaves that it left at +10 ps read -0.5 ps at FF on
# the extraction after its route. So the routed layout is extracted again in a session of its
# own, and each cell on a path still short of hold_room at FF takes its twin of the next slower Vt
# (SL to L, L to R), which keeps its footprint and wires. The swap is undone where a path through
# the cell then keeps less than setup_room at SS. Clock cells stay.
set hold_room 1.0
set setup_room 10.0
global_connect
set routed_db $::env(FLOW_DIR)/eco_routed.odb
set routed_spef $::env(FLOW_DIR)/eco_routed.spef
write_db $routed_db
exec env FLOW_IN=$routed_db FLOW_SPEF=$routed_spef openroad -no_init -no_splash -exit \
  flow/scripts/extract.tcl >@ stdout 2>@ stderr
foreach corner {slow fast} {
  read_spef -corner $corner $routed_spef
}
set hold_swaps {}
for {set round 1} {$round <= 4} {incr round} {
  set cells {}
  foreach path [find_timing_paths -path_delay min -scenes fast -group_path_count 100 -slack_max $hold_room] {
    foreach point [lrange [get_property $path points] 0 end-1] {
      set pin [get_property $point pin]
      if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} continue
      dict set cells [get_full_name [$pin instance]] 1
    }
  }
  set count 0
  foreach name [dict keys $cells] {
    set inst [sta::sta_to_db_inst [get_cells $name]]
    set master [[$inst getMaster] getName]
    if {[$inst isFixed] || [[$inst getMaster] isBlock]} continue
    if {[regexp {_ASAP7_75t_SL$} $master]} {
      regsub {_SL$} $master {_L} twin
    } elseif {[regexp {_ASAP7_75t_L$} $master]} {
      regsub {_L$} $master {_R} twin
    } else {
      continue
    }
    set clock_cell 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && [$iterm isOutputSignal]} {
        set clock_cell 1
      }
    }
    if {$clock_cell || [[ord::get_db] findMaster $twin] eq "NULL"} continue
    replace_cell [get_cells $name] $twin
    set outputs [get_pins -of_objects [get_cells $name] -filter "direction == output"]
    set setup [get_property [lindex [find_timing_paths -through $outputs -path_delay max -scenes slow] 0] slack]
    if {$setup ne "" && $setup < $setup_room} {
      replace_cell [get_cells $name] $master
      puts [format "hold vt: %s stays, setup %.1f ps at SS with the twin" $name $setup]
      continue
    }
    dict set hold_swaps $name $master
    incr count
  }
  set worst [expr {[sta::worst_slack_scene [sta::find_scene fast] min] * 1e12}]
  puts [format "hold vt: round %d, %d cells to a slower Vt, worst hold %.1f ps at FF" $round $count $worst]
  if {$count == 0 || $worst >= $hold_room} break
}
set out [open [flow_report changes] a]
puts $out [format "cells to a slower Vt after the route %4d" [dict size $hold_swaps]]
puts $out "slower vt: [dict keys $hold_swaps]"
close $out
file delete $routed_db

# ROUTED PATHS
# A net's routed wire as a graph of its points, the shortest path over it between two pins, and
# the point at a fraction of such a path that lies off every partition.
proc routed_wire_graph {net} {
  set dec [odb::dbWireDecoder]
  $dec begin [$net getWire]
  set segments {}
  set nodes {}
  set ids {}
  set previous ""
  while {1} {
    set op [$dec next]
    if {$op == $odb::dbWireDecoder_END_DECODE} break
    if {$op == $odb::dbWireDecoder_PATH} {
      set previous ""
    } elseif {$op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT || $op == $odb::dbWireDecoder_VWIRE} {
      set id [$dec getJunctionValue]
      set previous [expr {[dict exists $ids $id] ? [dict get $ids $id] : ""}]
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      lassign [$dec getPoint] x y
      set node "$x $y"
      dict set ids [$dec getJunctionId] $node
      dict set nodes $node 1
      if {$previous ne "" && $previous ne $node} {
        lappend segments [list $previous $node]
      }
      set previous $node
    } elseif {$op == $odb::dbWireDecoder_TECH_VIA || $op == $odb::dbWireDecoder_VIA} {
      dict set ids [$dec getJunctionId] $previous
    }
  }
  # A wire may be stored as separate segments that meet inside one another, so each segment is
  # cut at every point of the wire that lies on it.
  set graph {}
  foreach node [dict keys $nodes] {
    dict set graph $node {}
  }
  foreach segment $segments {
    lassign $segment a b
    lassign $a ax ay
    lassign $b bx by
    set on {}
    foreach node [dict keys $nodes] {
      lassign $node x y
      if {$x >= min($ax, $bx) && $x <= max($ax, $bx) && $y >= min($ay, $by) && $y <= max($ay, $by)} {
        lappend on [list [expr {abs($x - $ax) + abs($y - $ay)}] $node]
      }
    }
    set on [lsort -real -index 0 $on]
    for {set i 1} {$i < [llength $on]} {incr i} {
      lassign [lindex $on [expr {$i - 1}]] da na
      lassign [lindex $on $i] db nb
      if {$na eq $nb} continue
      dict lappend graph $na [list $nb [expr {$db - $da}]]
      dict lappend graph $nb [list $na [expr {$db - $da}]]
    }
  }
  return $graph
}

proc nearest_node {graph x y} {
  set best ""
  set best_distance 1e18
  foreach node [dict keys $graph] {
    lassign $node nx ny
    set distance [expr {abs($nx - $x) + abs($ny - $y)}]
    if {$distance < $best_distance} {
      set best $node
      set best_distance $distance
    }
  }
  return $best
}

proc iterm_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Shortest path over the graph, as a list of nodes from source to target.
proc graph_path {graph source target} {
  set distance [dict create $source 0]
  set from {}
  set open [list $source]
  set done {}
  while {[llength $open]} {
    set best ""
    foreach node $open {
      if {$best eq "" || [dict get $distance $node] < [dict get $distance $best]} { set best $node }
    }
    set open [lsearch -all -inline -exact -not $open $best]
    dict set done $best 1
    if {$best eq $target} break
    foreach edge [dict get $graph $best] {
      lassign $edge next length
      if {[dict exists $done $next]} continue
      set through [expr {[dict get $distance $best] + $length}]
      if {![dict exists $distance $next] || $through < [dict get $distance $next]} {
        if {![dict exists $distance $next]} { lappend open $next }
        dict set distance $next $through
        dict set from $next $best
      }
    }
  }
  if {![dict exists $distance $target]} { return {} }
  set path [list $target]
  while {[lindex $path 0] ne $source} {
    set path [linsert $path 0 [dict get $from [lindex $path 0]]]
  }
  return $path
}

# The point of the path nearest to the given fraction of its length that lies outside every block
# (with margin), and the path's length, in database units.
proc path_point {path fraction blocks margin} {
  set total 0
  set marks {}
  set previous ""
  foreach node $path {
    if {$previous ne ""} {
      lassign $previous px py
      lassign $node x y
      set total [expr {$total + abs($x - $px) + abs($y - $py)}]
    }
    lappend marks $total
    set previous $node
  }
  set goal [expr {$total * $fraction}]
  set best ""
  set best_gap 1e18
  # Walk the segments in steps, so that a long segment offers points inside it too.
  set previous ""
  set previous_mark 0
  foreach node $path mark $marks {
    if {$previous ne ""} {
      lassign $previous px py
      lassign $node x y
      set steps [expr {max(1, int(($mark - $previous_mark) / 500))}]
      for {set i 0} {$i <= $steps} {incr i} {
        set qx [expr {$px + ($x - $px) * $i / $steps}]
        set qy [expr {$py + ($y - $py) * $i / $steps}]
        set qmark [expr {$previous_mark + ($mark - $previous_mark) * double($i) / $steps}]
        set inside 0
        foreach box $blocks {
          lassign $box x0 y0 x1 y1
          if {$qx > $x0 - $margin && $qx < $x1 + $margin && $qy > $y0 - $margin && $qy < $y1 + $margin} { set inside 1; break }
        }
        if {$inside} continue
        set gap [expr {abs($qmark - $goal)}]
        if {$gap < $best_gap} { set best [list $qx $qy]; set best_gap $gap }
      }
    }
    set previous $node
    set previous_mark $mark
  }
  return [list $best $total]
}

# REPAIRS ON THE ROUTED LAYOUT
# The route moves wires that the repairs above timed on the droute stage's extraction, clock wires
# among them. On the top rebuilt on the present bank, the leaf behind clock repeater wire5726
# arrived 15.5 ps later at FF after this stage's route, and two scan paths into its registers
# (egress evict_credit[1] and fence done_seen[0]) read -7.0 and -6.7 ps at FF with cells that were
# RVT already; and the net from repeater wire7785 to wire7784 read 651 ps of slew at SS against
# 320 ps. So the slew and hold repairs run once more on the routed extraction; the new buffers go
# into the fill, only the nets of new or moved cells are routed again, and the layout is
# extracted once more.
set worst [expr {[sta::worst_slack_scene [sta::find_scene fast] min] * 1e12}]
set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
remove_fillers
global_route -start_incremental

# REPEATERS ON DETOURED NETS
# The detailed route lays some long nets far round the crowded channels: the net from repeater
# wire7785 (147.4, 123.4 um) to wire7784 (184.8, 61.3 um) ran 349 um, 161 um of it on M2 and M3,
# down past the banks and back up the channel from the die's south edge, and read 651 ps of slew
# at SS against 320 ps; repair_design on this extraction left it as it was, since it buffers the
# net's Steiner tree and not its route. A net with a pin over slew_limit less slew_room at SS, on
# a route longer than detour_min (um) to that pin, gets a repeater at the middle of that route,
# at the nearest point of it that lies block_margin (um) or more off every partition. The repeater
# takes the loads over that slew and those that lie nearer to it than to the driver, and both nets
# are routed again below.
set slew_limit 320.0
set slew_room 10.0
set detour_min 100.0
set block_margin 2.0
set detour_repeater BUFx12f_ASAP7_75t_R
set dbu [$block getDbUnitsPerMicron]
set blocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend blocks [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set detour_nets {}
foreach pin [get_pins -filter "direction == input" *] {
  set slew [get_property $pin slew_max]
  if {$slew <= $slew_limit - $slew_room} continue
  set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
  if {[dict exists $detour_nets [$net getName]] || [$net getSigType] eq "CLOCK" || [$net getWire] eq "NULL"} continue
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  if {$driver eq ""} continue
  dict set detour_nets [$net getName] [list $driver $pin $slew]
}
set detour_count 0
foreach {name entry} $detour_nets {
  lassign $entry driver load_pin slew
  set load [sta::sta_to_db_pin $load_pin]
  set net [$block findNet $name]
  set graph [routed_wire_graph $net]
  set driver_node [nearest_node $graph {*}[iterm_centre $driver]]
  set path [graph_path $graph $driver_node [nearest_node $graph {*}[iterm_centre $load]]]
  lassign [path_point $path 0.5 $blocks [expr {$block_margin * $dbu}]] point length
  if {$length < $detour_min * $dbu || $point eq ""} {
    puts [format "detour: %s at %.1f ps, route %.1f um, no repeater" $name $slew [expr {$length / double($dbu)}]]
    continue
  }
  lassign $point px py
  lassign [iterm_centre $driver] dx dy
  set loads {}
  foreach sink [get_pins -of_objects [get_nets -of_objects $load_pin] -filter "direction == input"] {
    lassign [iterm_centre [sta::sta_to_db_pin $sink]] lx ly
    if {[get_property $sink slew_max] > $slew_limit - $slew_room
        || abs($lx - $px) + abs($ly - $py) < abs($lx - $dx) + abs($ly - $dy)} {
      lappend loads $sink
    }
  }
  insert_buffer -buffer_cell $detour_repeater -load_pins $loads \
    -location [list [expr {$px / double($dbu)}] [expr {$py / double($dbu)}]] \
    -buffer_name detour_repeater_$detour_count -net_name detour_net_$detour_count
  puts [format "detour: %s at %.1f ps, route %.1f um, repeater at (%.1f, %.1f) um for %d loads" $name $slew \
    [expr {$length / double($dbu)}] [expr {$px / double($dbu)}] [expr {$py / double($dbu)}] [llength $loads]]
  incr detour_count
}

repair_design -slew_margin 20 -cap_margin 20
top_repair_hold
detailed_placement
check_placement -verbose
filler_placement $fill_cells
set routed_moved {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} continue
  if {![dict exists $placed [$inst getName]]} {
    lappend routed_moved $inst
    continue
  }
  lassign [dict get $placed [$inst getName]] old_master x y orient
  regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] {} footprint
  regsub {_ASAP7_75t_(L|R|SL)$} $old_master {} old_footprint
  if {$footprint ne $old_footprint || [list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
    lappend routed_moved $inst
  }
}
set routed_nets {}
foreach inst $routed_moved {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set routed_nets [$net getName] $net
    }
  }
}
foreach net [dict values $routed_nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  set iterm [lindex [$net getITerms] 0]
  $iterm disconnect
  $iterm connect $net
}
global_route -end_incremental
if {[llength $routed_moved]} {
  global_connect
  flow_detailed_route {10} 0
  if {![design_is_routed]} {
    utl::error FLW 56 "nets left unrouted after the repairs on the routed layout"
  }
  global_connect
  write_db $routed_db
  exec env FLOW_IN=$routed_db FLOW_SPEF=$routed_spef openroad -no_init -no_splash -exit \
    flow/scripts/extract.tcl >@ stdout 2>@ stderr
  foreach corner {slow fast} {
    read_spef -corner $corner $routed_spef
  }
  file delete $routed_db
}
set worst_after [expr {[sta::worst_slack_scene [sta::find_scene fast] min] * 1e12}]
report_check_types -max_slew -max_capacitance -violators > [flow_report drv_routed]
set out [open [flow_report changes] a]
puts $out [format "repeaters on detoured nets %4d" $detour_count]
puts $out [format "cells new, resized or moved on the routed layout %4d, nets routed again %4d" \
  [llength $routed_moved] [dict size $routed_nets]]
puts $out [format "hold at FF after the route %.1f ps, after the repairs on it %.1f ps" $worst $worst_after]
close $out
puts [format "routed repairs: %d cells new, resized or moved, %d nets routed again, hold at FF %.1f ps before, %.1f ps after" \
  [llength $routed_moved] [dict size $routed_nets] $worst $worst_after]

flow_save
