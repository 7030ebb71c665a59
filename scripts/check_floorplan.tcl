set level $::env(CHECK_LEVEL)
set platform $::env(FLOW_HOME)/platforms/asap7
source flow/$level/settings.tcl
read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc result {name ok detail} {
  global failures
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# LIMITS
# The top routing layer is the specification's, from the level's limits file.
set limits [read [open signoff/$level.limits.toml]]
if {![regexp {\[routing\][^\[]*top_layer\s*=\s*"(M[0-9])"} $limits -> top_layer]} {
  result limits 0 "no top_layer under \[routing\] in signoff/$level.limits.toml"
  set top_layer M1
}
# Where the limits name no supply layer, the level's own plan does (M8 and M9 at the top).
set supply_layer [expr {[info exists top_supply_layer] ? $top_supply_layer : $top_layer}]
regexp {\[routing\][^\[]*top_supply_layer\s*=\s*"(M[0-9])"} $limits -> supply_layer

# UTILIZATION
# Cells, taps and macros over the core. The floorplan is sized at the target before scan, taps
# and repair, which add a few points.
set cell_area 0.0
set macro_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
if {[llength $utilization_window] == 2} {
  lassign $utilization_window low high
  result utilization [expr {$utilization >= $low && $utilization <= $high}] \
    [format "%.1f%% (sized at %d%%, allowed %s to %s%%)" $utilization $utilization_target $low $high]
} else {
  puts [format "NOTE utilization: %.1f%%, no target at this level" $utilization]
}

# MACROS
# Inside the core, clear of each other, a placement blockage over each halo, and no legal cell in it.
foreach inst $macros {
  set box [$inst getBBox]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] &&
                    [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  result "macro [$inst getName]" [expr {$inside && [$inst isFixed]}] \
    "[$inst getOrient] at [um [$box xMin]] [um [$box yMin]], [expr {$inside ? "inside" : "outside"}] the core, [$inst getPlacementStatus]"
}
set halo [expr {round($macro_halo * $dbu)}]
set unguarded {}
foreach inst $macros {
  set box [$inst getBBox]
  set guarded 0
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {[$area xMin] <= [$box xMin] - $halo && [$area yMin] <= [$box yMin] - $halo &&
        [$area xMax] >= [$box xMax] + $halo && [$area yMax] >= [$box yMax] + $halo} {
      set guarded 1
    }
  }
  if {!$guarded} {
    lappend unguarded [$inst getName]
  }
}
result "halo blockages" [expr {[llength $unguarded] == 0}] \
  "[llength $unguarded] macros without a placement blockage over their ${macro_halo} um halo [lrange $unguarded 0 3]"

# Cells are judged only once they are legal. Global placement leaves them overlapping, and the
# legalizer then keeps them out of the blockages above. A database of the place stage must be
# legal.
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "place"}]
if {[catch {check_placement} message]} {
  if {$stage eq "place"} {
    result legality 0 "placement of the $stage stage is not legal: $message"
  } else {
    puts "NOTE keepout: the $stage stage is not legalized, cells in halos are judged after legalization"
  }
} else {
  set intruders {}
  foreach inst $macros {
    set box [$inst getBBox]
    set xl [expr {[$box xMin] - $halo}]
    set yl [expr {[$box yMin] - $halo}]
    set xh [expr {[$box xMax] + $halo}]
    set yh [expr {[$box yMax] + $halo}]
    foreach other [concat $cells $macros] {
      if {$other eq $inst} continue
      set cell [$other getBBox]
      if {$other in $macros} {
        set hit [expr {[$cell xMin] < [$box xMax] && [$cell xMax] > [$box xMin] &&
                       [$cell yMin] < [$box yMax] && [$cell yMax] > [$box yMin]}]
      } else {
        set hit [expr {[$cell xMin] < $xh && [$cell xMax] > $xl && [$cell yMin] < $yh && [$cell yMax] > $yl}]
      }
      if {$hit} {
        lappend intruders "[$other getName] at [$inst getName]"
      }
    }
  }
  result keepout [expr {[llength $intruders] == 0}] \
    "[llength $intruders] cells or macros within ${macro_halo} um of a macro [lrange $intruders 0 4]"
}

# MACRO ROW
# Each master's macros, west to east, alternate through the orientations of the settings. In a
# mirrored pair the pins face each other across the channel.
foreach master_name [lsort -unique [lmap inst $macros {[$inst getMaster] getName}]] {
  set row [lsort -integer -index 0 [lmap inst $macros {
    if {[[$inst getMaster] getName] ne $master_name} continue
    list [[$inst getBBox] xMin] $inst
  }]]
  set index 0
  set wrong {}
  foreach entry $row {
    set inst [lindex $entry 1]
    set expected [lindex $macro_orientations [expr {$index % [llength $macro_orientations]}]]
    if {[$inst getOrient] ne $expected} {
      lappend wrong "[$inst getName] [$inst getOrient] (want $expected)"
    }
    incr index
  }
  result "orientation $master_name" [expr {[llength $wrong] == 0}] \
    "[llength $row] macros, [llength $wrong] wrong [lrange $wrong 0 3]"
  if {$macro_orientations eq {MY R0}} {
    set channels {}
    set bad 0
    foreach {first second} [lmap entry $row {lindex $entry 1}] {
      if {$second eq ""} break
      set channel [um [expr {[[$second getBBox] xMin] - [[$first getBBox] xMax]}]]
      lappend channels [format %.2f $channel]
      if {abs($channel - $macro_channel) > 1.0} {
        incr bad
      }
    }
    result "channels $master_name" [expr {$bad == 0}] "pin channels $channels um (target $macro_channel)"
  }
  if {[info exists south_macros] && $master_name in $south_macros} {
    set lifted [lmap entry $row {
      set inst [lindex $entry 1]
      expr {abs([[$inst getBBox] yMin] - [$core yMin]) > 0.1 * $dbu ? [$inst getName] : [continue]}
    }]
    result "south edge $master_name" [expr {[llength $lifted] == 0}] "[llength $lifted] macros off the south edge"
  }
}
if {[info exists west_macro] && [info exists east_macro]} {
  set west_end [tcl::mathfunc::max {*}[lmap inst $macros {
    expr {[[$inst getMaster] getName] eq $west_macro ? [[$inst getBBox] xMax] : [continue]}}]]
  set east_start [tcl::mathfunc::min {*}[lmap inst $macros {
    expr {[[$inst getMaster] getName] eq $east_macro ? [[$inst getBBox] xMin] : [continue]}}]]
  result "row order" [expr {$west_end < $east_start}] "$west_macro west of $east_macro"
}

# CHANNELS AND OUTLINE
# Between neighbouring partitions no channel is wider than the plan allows, and the die keeps its
# aspect ratio.
if {[info exists channel_max]} {
  set wide {}
  foreach inst $macros {
    set box [$inst getBBox]
    set east {}
    set north {}
    foreach other $macros {
      set next [$other getBBox]
      if {[$next yMin] < [$box yMax] && [$next yMax] > [$box yMin] && [$next xMin] >= [$box xMax]} {
        lappend east [um [expr {[$next xMin] - [$box xMax]}]]
      }
      if {[$next xMin] < [$box xMax] && [$next xMax] > [$box xMin] && [$next yMin] >= [$box yMax]} {
        lappend north [um [expr {[$next yMin] - [$box yMax]}]]
      }
    }
    foreach gaps [list $east $north] {
      if {[llength $gaps] && [tcl::mathfunc::min {*}$gaps] > $channel_max + 1e-6} {
        lappend wide "[$inst getName] [format %.3f [tcl::mathfunc::min {*}$gaps]]"
      }
    }
  }
  result channels [expr {[llength $wide] == 0}] "[llength $wide] channels over $channel_max um [lrange $wide 0 3]"
}
if {[info exists aspect_window]} {
  set aspect [expr {double([$die dx]) / [$die dy]}]
  lassign $aspect_window low high
  result outline [expr {$aspect >= $low && $aspect <= $high}] [format "%.2f:1 (allowed %s to %s)" $aspect $low $high]
}

# PINS
# Every signal port is placed on its edge, on the pin layer. Supply pins lie on their own layer.
set misplaced {}
set count 0
foreach term [$block getBTerms] {
  set name [$term getName]
  if {[$term getSigType] in {POWER GROUND}} {
    set layers [lsort -unique [lmap pin [$term getBPins] {
      lmap box [$pin getBoxes] {[$box getTechLayer] getName}
    }]]
    result "supply pin $name" [expr {[llength $layers] > 0 && [lsort -unique [join $layers]] eq $power_pin_layer}] \
      "on [lsort -unique [join $layers]]"
    continue
  }
  set edge ""
  foreach {side patterns} [list north $north_pins south $south_pins] {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set edge $side
      }
    }
  }
  set pins [$term getBPins]
  if {$edge eq "" || [llength $pins] == 0} {
    lappend misplaced "$name (no edge or no pin)"
    continue
  }
  foreach pin $pins {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set on_edge [expr {$edge eq "north" ? [$box yMax] == [$die yMax] : [$box yMin] == [$die yMin]}]
      if {!$on_edge || $layer ni $pin_layer} {
        lappend misplaced "$name ($layer, not on the $edge edge)"
      }
    }
  }
  incr count
}
result pins [expr {[llength $misplaced] == 0}] "$count ports, [llength $misplaced] misplaced [lrange $misplaced 0 4]"

# ROUTING LAYERS
# The flow routes up to the specification's layer, and no pin or supply shape lies above it.
set tech [ord::get_db_tech]
result "routing layer" [expr {$top_routing_layer eq $top_layer}] "flow $top_routing_layer, specification $top_layer"
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set supply_level [[$tech findLayer $supply_layer] getRoutingLevel]
set high {}
foreach term [$block getBTerms] {
  set limit [expr {[$term getSigType] in {POWER GROUND} ? $supply_level : $top_level}]
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $limit} {
        lappend high [$term getName]
      }
    }
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {[$box isVia]} {
        set layer [[$box getBlockVia] getTopLayer]
        if {$layer eq "NULL"} {
          set layer [[$box getTechVia] getTopLayer]
        }
      }
      if {[$layer getRoutingLevel] > $supply_level} {
        lappend high "[$net getName] on [$layer getName]"
        break
      }
    }
  }
}
result "layers used" [expr {[llength $high] == 0}] \
  "signals up to $top_layer, supplies up to $supply_layer, [llength $high] above [lsort -unique [lrange $high 0 4]]"

# SCAN
# Every flop is a scan flop with its enable connected, and every latch is a chain's lockup. The
# kit has no scan flop with an asynchronous set or clear, so flops with one (the reset
# synchronizer's stages) keep their plain master. The kit's sequential views find them.
foreach vt {LVT RVT SLVT} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
set asynchronous {}
set async_pins [all_registers -async_pins]
if {[llength $async_pins]} {
  foreach cell [get_cells -of_objects $async_pins] {
    dict set asynchronous [[sta::sta_to_db_inst $cell] getName] 1
  }
}

set plain {}
set scan 0
set loose {}
set scan_flops {}
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[dict exists $asynchronous [$inst getName]]} {
    continue
  } elseif {[regexp {^SDFH} $master]} {
    incr scan
    dict set scan_flops [$inst getName] 0
    foreach pin {SE SI} {
      if {[[$inst findITerm $pin] getNet] eq "NULL"} {
        lappend loose "[$inst getName]/$pin"
      }
    }
  } elseif {[regexp {^DLL} $master] && [string match scan_lockup_* [$inst getName]]} {
    continue
  } elseif {[regexp {^(DFF|SDFL|DHL|DLL)} $master]} {
    lappend plain "[$inst getName] ($master)"
  }
}
result "scan flops" [expr {[llength $plain] == 0 && [llength $loose] == 0 && $scan > 0}] \
  "$scan scan flops, [dict size $asynchronous] with an asynchronous set or clear [lrange [dict keys $asynchronous] 0 3],\
  [llength $plain] plain [lrange $plain 0 3], [llength $loose] open scan pins"

# The next chain element after a net: a scan flop's SI, a lockup's D or a scan_out port, found
# through any repeaters that repair put on the net.
proc chain_next {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[$master isBlock]} {
        if {[string match scan_in* $pin]} {
          lappend found [list block "[$inst getName]/$pin"]
        }
      } elseif {[regexp {^SDFH} [$master getName]] && $pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[string match scan_lockup_* [$inst getName]] && $pin eq "D"} {
        lappend found [list lockup $inst]
      } elseif {[regexp {^(BUF|INV|HB)} [$master getName]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      }
    }
  }
  return $found
}

# Each of the level's chains runs from its scan_in port to its scan_out port through scan flops
# and lockups alone, and every scan flop of the level lies on exactly one chain.
set chain_ports [dict get {sau_bank {0 1} sau_ingress {0 1 2 3} sau_top {12 13 14 15}} $level]
set lengths {}
set chain_faults {}
foreach chain $chain_ports {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    lappend chain_faults "scan_in\[$chain\] unconnected"
    continue
  }
  set net [$bterm getNet]
  set length 0
  set ended 0
  while {!$ended} {
    set next [chain_next $net]
    if {[llength $next] != 1} {
      lappend chain_faults "chain $chain breaks after $length flops ([llength $next] next elements)"
      break
    }
    lassign [lindex $next 0] kind thing
    switch $kind {
      port {
        if {$thing ne "scan_out\[$chain\]"} {
          lappend chain_faults "chain $chain ends at $thing"
        }
        set ended 1
      }
      block {
        lappend chain_faults "chain $chain enters a partition at $thing"
        set ended 1
      }
      flop {
        set name [$thing getName]
        if {[dict get $scan_flops $name]} {
          lappend chain_faults "chain $chain passes $name twice"
          set ended 1
        }
        dict set scan_flops $name 1
        incr length
        set net [[$thing findITerm QN] getNet]
      }
      lockup {
        set net [[$thing findITerm Q] getNet]
      }
    }
    if {$net eq "NULL"} {
      lappend chain_faults "chain $chain has an open output after $length flops"
      set ended 1
    }
  }
  lappend lengths $length
}
set off_chain {}
dict for {name seen} $scan_flops {
  if {!$seen} {
    lappend off_chain $name
  }
}
set spread [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] : 0}]
result "scan chains" [expr {[llength $chain_faults] == 0 && [llength $off_chain] == 0 && $spread <= 2}] \
  "lengths $lengths, [llength $off_chain] flops off every chain [lrange $off_chain 0 3], [lrange $chain_faults 0 3]"

# At the top, chains 0 to 11 pass straight through the partitions' scan ports.
if {$level eq "sau_top"} {
  set through {}
  for {set chain 0} {$chain < 12} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    set next [expr {[$bterm getNet] eq "NULL" ? {} : [chain_next [$bterm getNet]]}]
    if {[llength $next] != 1 || [lindex $next 0 0] ne "block"} {
      lappend through "scan_in\[$chain\]"
    }
  }
  result "partition chains" [expr {[llength $through] == 0}] "[llength $through] of 12 not on a partition's scan_in [lrange $through 0 3]"
}

if {$failures} {
  puts "check_floorplan $level: $failures failed"
  exit 1
}
puts "check_floorplan $level: all passed"
