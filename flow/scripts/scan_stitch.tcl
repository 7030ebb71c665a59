source flow/scripts/load.tcl
flow_open

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set level $::env(FLOW_LEVEL)

# CHAINS OF THE LEVEL
# Chain k runs from scan_in[k] to scan_out[k]. At the top, chains 0 to 11 pass through the
# partitions' own scan ports, which the netlist already connects, so only 12 to 15 are stitched.
if {![info exists scan_chains]} {
  set scan_chains [dict get {sau_bank {0 1} sau_ingress {0 1 2 3} sau_top {12 13 14 15}} $level]
}

# Width of the stripes that order the flops from west to east (um).
if {![info exists scan_stripe]} {
  set scan_stripe 40.0
}

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  utl::error FLW 20 "no scan_en net"
}

# CLOCK SOURCES
# A flop's source is the clock gate or port reached from its CLK pin through buffers and
# inverters. Two flops of one source share the whole tree from that point down.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc clock_source {net} {
  global clock_sources
  if {[dict exists $clock_sources [$net getName]]} {
    return [dict get $clock_sources [$net getName]]
  }
  set source [$net getName]
  if {[llength [$net getBTerms]]} {
    set source [[lindex [$net getBTerms] 0] getName]
  } else {
    set driver [net_driver $net]
    if {$driver ne "NULL"} {
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      set inputs [lsearch -all -inline -not -exact [lmap iterm [$inst getITerms] {
        expr {[$iterm isInputSignal] ? [$iterm getNet] : "NULL"}}] NULL]
      if {[regexp {^(BUF|INV|HB|CKINV)} $master] && [llength $inputs] == 1} {
        set source [clock_source [lindex $inputs 0]]
      } else {
        set source [$inst getName]
      }
    }
  }
  dict set clock_sources [$net getName] $source
  return $source
}

# FLOPS
# Only scan flops are stitched. The reset synchronizer's stages have an asynchronous clear and keep
# their plain master at the scan stage, so no chain passes them or ends on a first stage.
set clock_sources {}
set flops {}
set enables 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {[[$inst findITerm SE] getNet] ne $scan_enable} {
    [$inst findITerm SE] disconnect
    [$inst findITerm SE] connect $scan_enable
    incr enables
  }
  set box [$inst getBBox]
  dict set flops $inst [dict create \
    x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}] \
    y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}] \
    source [clock_source [[$inst findITerm CLK] getNet]]]
}
puts "scan stitch: [dict size $flops] flops in chains, $enables enables connected"
if {[dict size $flops] < [llength $scan_chains]} {
  utl::error FLW 21 "[dict size $flops] flops for [llength $scan_chains] chains"
}

# ORDER
# Stripes are taken from west to east. Inside a stripe the flops of one clock source stay
# together, the source of the previous flop first, and each group is walked to its nearest
# neighbour. A lockup latch is then needed only where the walk changes source.
proc nearest_walk {insts x y} {
  global flops
  set order {}
  while {[llength $insts]} {
    set best 0
    set best_distance Inf
    set index 0
    foreach inst $insts {
      set distance [expr {abs([dict get $flops $inst x] - $x) + abs([dict get $flops $inst y] - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set inst [lindex $insts $best]
    set insts [lreplace $insts $best $best]
    lappend order $inst
    set x [dict get $flops $inst x]
    set y [dict get $flops $inst y]
  }
  return $order
}

set core [$block getCoreArea]
set west [expr {double([$core xMin]) / $dbu}]
set stripes {}
dict for {inst flop} $flops {
  dict lappend stripes [expr {int(floor(([dict get $flop x] - $west) / $scan_stripe))}] $inst
}

set order {}
set x $west
set y [expr {double([$core yMin]) / $dbu}]
set source ""
foreach stripe [lsort -integer [dict keys $stripes]] {
  set groups {}
  foreach inst [dict get $stripes $stripe] {
    dict lappend groups [dict get $flops $inst source] $inst
  }
  while {[dict size $groups]} {
    if {![dict exists $groups $source]} {
      set best_distance Inf
      dict for {candidate insts} $groups {
        foreach inst $insts {
          set distance [expr {abs([dict get $flops $inst x] - $x) + abs([dict get $flops $inst y] - $y)}]
          if {$distance < $best_distance} {
            set source $candidate
            set best_distance $distance
          }
        }
      }
    }
    set walk [nearest_walk [dict get $groups $source] $x $y]
    dict unset groups $source
    lappend order {*}$walk
    set x [dict get $flops [lindex $walk end] x]
    set y [dict get $flops [lindex $walk end] y]
  }
}

# PORT NETS
proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 22 "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

proc flop_output {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# STITCH
# Each SDFH stage inverts, and a lockup latch does not. The lockup is a DLLx1 of the launching
# flop's Vt on that flop's own clock, open while the clock is low, so the next source's later edge
# still samples the old bit.
set chain_file [file join [file dirname $::env(FLOW_OUT)] scan_chains.txt]
set chain_list [open $chain_file w]
puts $chain_list "# chain scan_in scan_out flops lockups"
set count [llength $scan_chains]
set total [llength $order]

# SCAN PINS AT THE CHAINS' ENDS
# Where the chains follow one another along the south edge, each scan port is moved below the
# flop at its end of the chain, so that its port path in function stays short. Pins closer than
# half a micron are pushed apart to the east.
if {[info exists scan_pins_follow_chains] && $scan_pins_follow_chains} {
  set wanted {}
  set index 0
  foreach chain $scan_chains {
    set first [lindex $order [expr {$index * $total / $count}]]
    set last [lindex $order [expr {($index + 1) * $total / $count - 1}]]
    lappend wanted [list scan_in\[$chain\] [dict get $flops $first x]] \
      [list scan_out\[$chain\] [dict get $flops $last x]]
    incr index
  }
  set east_limit [expr {double([[$block getDieArea] xMax]) / $dbu - 1.0}]
  set previous_x -Inf
  foreach entry [lsort -real -index 1 $wanted] {
    lassign $entry name x
    set x [expr {min(max($x, $previous_x + 0.5), $east_limit)}]
    flow_place_pins [list $name] south $x [expr {$x + 0.5}] $pin_layer
    set previous_x $x
    puts [format "scan stitch: %s at x = %.1f um" $name $x]
  }

  # The port buffers follow to the flop at the chain's end, and legalization finds them a site.
  set index 0
  foreach chain $scan_chains {
    set first [lindex $order [expr {$index * $total / $count}]]
    set last [lindex $order [expr {($index + 1) * $total / $count - 1}]]
    foreach port [list scan_in\[$chain\] scan_out\[$chain\]] flop [list $first $last] {
      set net [[$block findBTerm $port] getNet]
      if {$net eq "NULL"} continue
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
          $inst setLocation {*}[$flop getLocation]
        }
      }
    }
    incr index
  }
}

set lockups 0
set index 0
foreach chain $scan_chains {
  set members [lrange $order [expr {$index * $total / $count}] [expr {($index + 1) * $total / $count - 1}]]
  incr index

  # In function the scan ports keep 15% of the period, so the chain is turned to end at its flop
  # nearest scan_out. Its old ends become neighbours inside it, a hop that only shift times.
  set out_box [[$block findBTerm scan_out\[$chain\]] getBBox]
  set out_x [expr {double([$out_box xMin]) / $dbu}]
  set out_y [expr {double([$out_box yMin]) / $dbu}]
  set nearest 0
  set nearest_distance Inf
  set position 0
  foreach inst $members {
    set distance [expr {abs([dict get $flops $inst x] - $out_x) + abs([dict get $flops $inst y] - $out_y)}]
    if {$distance < $nearest_distance} {
      set nearest $position
      set nearest_distance $distance
    }
    incr position
  }
  set members [concat [lrange $members [expr {$nearest + 1}] end] [lrange $members 0 $nearest]]
  set scan_in [port_net scan_in\[$chain\]]
  set previous_net $scan_in
  set previous ""
  set lines {}
  set chain_lockups 0
  set wire 0.0
  set x [expr {double([[[$block findBTerm scan_in\[$chain\]] getBBox] xMin]) / $dbu}]
  set y [expr {double([[[$block findBTerm scan_in\[$chain\]] getBBox] yMin]) / $dbu}]
  foreach inst $members {
    set flop [dict get $flops $inst]
    if {$previous ne "" && [dict get $flops $previous source] ne [dict get $flop source]} {
      regexp {_ASAP7_75t_(L|R|SL)$} [[$previous getMaster] getName] -> vt
      set name "scan_lockup_${chain}_$chain_lockups"
      set latch [odb::dbInst_create $block [$db findMaster DLLx1_ASAP7_75t_$vt] $name]
      [$latch findITerm D] connect $previous_net
      [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
      set latch_net [odb::dbNet_create $block "${name}_q"]
      [$latch findITerm Q] connect $latch_net
      $latch setOrient [$previous getOrient]
      $latch setLocation {*}[$previous getLocation]
      $latch setPlacementStatus PLACED
      lappend lines "$chain lockup $name"
      set previous_net $latch_net
      incr chain_lockups
    }
    [$inst findITerm SI] disconnect
    [$inst findITerm SI] connect $previous_net
    lappend lines "$chain flop [$inst getName]"
    set wire [expr {$wire + abs([dict get $flop x] - $x) + abs([dict get $flop y] - $y)}]
    set x [dict get $flop x]
    set y [dict get $flop y]
    set previous $inst
    set previous_net [flop_output $inst]
  }

  # The RTL ties scan_out low, through the port buffer where the flow has put one.
  set scan_out [$block findBTerm scan_out\[$chain\]]
  set out_net [$scan_out getNet]
  set driver [expr {$out_net eq "NULL" ? "NULL" : [net_driver $out_net]}]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set buffer_input [[$driver getInst] findITerm A]
    set tie_net [$buffer_input getNet]
    $buffer_input disconnect
    $buffer_input connect $previous_net
  } else {
    set tie_net $out_net
    $scan_out disconnect
    $scan_out connect $previous_net
  }

  # Remove a tie cell that is left without a load.
  if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
    set tie_driver [net_driver $tie_net]
    if {[llength [$tie_net getITerms]] == 1 && $tie_driver ne "NULL"} {
      odb::dbInst_destroy [$tie_driver getInst]
      odb::dbNet_destroy $tie_net
    } elseif {[llength [$tie_net getITerms]] == 0} {
      odb::dbNet_destroy $tie_net
    }
  }

  puts $chain_list "chain $chain scan_in\[$chain\] scan_out\[$chain\] [llength $members] $chain_lockups"
  foreach line $lines {
    puts $chain_list $line
  }
  puts [format "scan stitch: chain %2d  %5d flops  %3d lockups  %7.0f um between flops" \
    $chain [llength $members] $chain_lockups $wire]
  incr lockups $chain_lockups
}
close $chain_list
set sources [lsort -unique [lmap {inst flop} $flops {dict get $flop source}]]
puts "scan stitch: $total flops, $lockups lockups, [llength $sources] clock sources, chains in $chain_file"

flow_save
