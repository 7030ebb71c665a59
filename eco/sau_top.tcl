source flow/scripts/load.tcl
source flow/scripts/corners.tcl
source flow/sau_top/backend.tcl
source eco/access.tcl

top_open 1
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$top_routing_layer -clock M4-$top_routing_layer
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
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
# Each port buffer of the writeback group moves under its new pin into the channel south of the
# ingress. The port's own net then runs straight north over the ingress on M7, and the long way
# west lies in the channel on the net behind it, where the design-rule repair puts repeaters. The
# strip's rows under the pins stay free for the ingress and response links, which jog east there.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $ingress_macro} {
    set ingress_box [$inst getBBox]
  }
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set buffer_y [expr {[$ingress_box yMin] - round($macro_halo * $dbu) - 2 * $row_height}]
set moved_buffers 0
foreach term $moved_ports {
  if {![string match wb_* [$term getName]]} continue
  set iterms [[$term getNet] getITerms]
  if {[llength $iterms] != 1} {
    utl::error FLW 70 "[$term getName] has [llength $iterms] cells on its net, not one port buffer"
  }
  set inst [[lindex $iterms 0] getInst]
  $inst setLocation [[$term getBBox] xMin] $buffer_y
  $inst setPlacementStatus PLACED
  incr moved_buffers
}
puts "buffers: $moved_buffers writeback port buffers moved to y = [expr {double($buffer_y) / $dbu}] um"

# WRITEBACK REGISTER INVERTERS
# The writeback registers have only QN. Where QN drives the output inverter itself (208 of the
# 561 outputs), the base places that inverter 65 um (median) towards the base's pins, which now
# lie the other way. On the signed-off base's global route the worst writeback path lost 148 ps in
# QN (220 ps slew on 17 fF). Each such inverter moves onto its register, and legalization puts it
# beside it, so QN drives a short net and the inverter the long one.
set moved_inverters 0
foreach term $moved_ports {
  if {![string match wb_* [$term getName]]} continue
  set buffer [[lindex [[$term getNet] getITerms] 0] getInst]
  set driver [[[$buffer findITerm A] getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match INV* [[[$driver getInst] getMaster] getName]]} continue
  set inverter [$driver getInst]
  set source [[$inverter findITerm A] getNet]
  set register [expr {$source eq "NULL" ? "NULL" : [$source getFirstOutput]}]
  if {$register eq "NULL" || ![regexp {^(SDF|DFF)} [[[$register getInst] getMaster] getName]]} continue
  set register [$register getInst]
  lassign [$inverter getLocation] x y
  lassign [$register getLocation] register_x register_y
  if {abs($x - $register_x) + abs($y - $register_y) < 10 * $dbu} continue
  $inverter setLocation $register_x $register_y
  $inverter setPlacementStatus PLACED
  incr moved_inverters
}
puts "inverters: $moved_inverters writeback register inverters moved onto their registers"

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
# The moved nets lose their wires, and one pin of each is connected again, so that the global
# route stage takes them up. The repairs time them on Steiner estimates: on global-route estimates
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

# Setup keeps 30 ps in hand. The writeback bits that run west in the channel may take M4 there,
# whose fitted value put the worst writeback path 16 ps behind its M6 estimate.
repair_timing -setup -setup_margin 30 -repair_tns 100
if {[catch {repair_timing -hold -hold_margin $hold_margin -setup_margin 0} message]} {
  utl::warn FLW 71 "hold repair stopped: $message"
}
place_new_cells $before
check_placement -verbose
flow_report_corners [flow_report corners]
top_report_timing timing

# WRITEBACK PATHS
# The longest writeback paths, register to pin, on the same estimates, against their 590 ps budget.
report_checks -scenes slow -path_delay max -to [get_ports {wb_valid wb_data[*] wb_mask[*] wb_addr[*] wb_op[*]}] \
  -group_path_count 3 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 -format full_clock_expanded \
  > [flow_report writeback]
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
set placed {}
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
  odb::dbBoolProperty_create $inst $placed_property 1
  lappend placed $inst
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

# An untouched net whose wire crosses a placed cell on M1 or M2 loses its wire as well. The router
# would take such a wire up to reach the cell's pins, and where the wire ends on a pin at the edge
# of a routing window that holds none of that pin's access points, it stops with DRT-1231.
set crossing [eco_wires_over $placed]
dict for {name cell} $crossing {
  odb::dbWire_destroy [[$block findNet $name] getWire]
}
set out [open [flow_report changes] w]
puts $out [format "north pins moved      %6d" [llength $moved_ports]]
puts $out [format "instances added       %6d" $added]
puts $out [format "instances resized     %6d" $resized]
puts $out [format "instances moved       %6d" $moved]
puts $out [format "nets routed again     %6d" [expr {[dict size $changed] + [dict size $crossing]}]]
puts $out [format "  over placed cells   %6d" [dict size $crossing]]
close $out
puts [exec cat [flow_report changes]]

# The flags served this session only.
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
flow_save
