source flow/scripts/load.tcl
source flow/scripts/corners.tcl
source flow/sau_top/backend.tcl
top_open 0
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$top_routing_layer -clock M4-$top_routing_layer

# CLOCK WIRES
# Clock wires are estimated with M5's 19 ohm/um, not the platform's 51.
set_wire_rc -clock -layer M5

# PARTITION CLOCK PINS
# The tree builder would put the partitions' clk pins on a macro tree and stretch the register
# tree to meet it. They are taken off the net here and fed from a delay chain at the clk pin once
# the tree is built.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set partition_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm clk]
  lappend partition_pins [list $inst $iterm [$iterm getNet]]
  $iterm disconnect
}

# TREE
repair_clock_inverters
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# NEW CELLS
proc top_add_cell {master name x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  [$inst findITerm VDD] connect [$block findNet VDD]
  [$inst findITerm VSS] connect [$block findNet VSS]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc top_add_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

proc top_time {} {
  estimate_parasitics -placement
}

proc top_mean {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [top_clock_arrival $pin]}]
  }
  return [expr {$total / [llength $pins]}]
}

# FREE REGISTERS
# The builder treats each clock gate as one sink, so the registers on the ungated tree arrive
# 30 to 190 ps before the 4,800 gated ones. Their ports link to the banks, whose 30 ps hold budget
# counts from the mean, so each leaf of the ungated tree gets delay cells in front of its buffer
# until its registers reach the mean.
proc tree_nets {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set output [$inst findITerm Y]
    if {[$output getNet] ne "NULL"} {
      lappend nets {*}[tree_nets [$output getNet]]
    }
  }
  return $nets
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set port_net [[$block findBTerm clk] getNet]
set leaves {}
foreach net [tree_nets $port_net] {
  set pins {}
  set driver ""
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      set driver $inst
    } elseif {[regexp {^(SDFH|DLL)} [[$inst getMaster] getName]]} {
      lappend pins [$inst getName]/CLK
    }
  }
  if {[llength $pins] && $driver ne ""} {
    lappend leaves [list $driver $pins]
  }
}
# The builder places a leaf of the ungated tree where its branch ends, which may be far from
# the registers it drives. On the bank's rebuilt views clkbuf_2_1__f_clk_regs stood 100 um from
# its nine registers, whose clock pins then saw 234 ps of slew at SS at global route. A leaf that
# drives only registers and stands more than free_leaf_reach from their centre moves there.
foreach leaf $leaves {
  lassign $leaf driver pins
  set xs {}
  set ys {}
  foreach pin $pins {
    lassign [[$block findInst [string range $pin 0 end-4]] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set centre_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set centre_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set sinks [llength [lmap iterm [[[$driver findITerm Y] getNet] getITerms] {
    expr {[$iterm isInputSignal] ? 1 : [continue]}
  }]]
  lassign [$driver getLocation] x y
  set distance [expr {(abs($x - $centre_x) + abs($y - $centre_y)) / double($dbu)}]
  if {$distance > $free_leaf_reach && $sinks == [llength $pins]} {
    $driver setLocation $centre_x $centre_y
    puts [format "free leaf %s moved %.1f um to its registers' centre (%.1f, %.1f)" [$driver getName] \
      $distance [expr {$centre_x / double($dbu)}] [expr {$centre_y / double($dbu)}]]
  }
}

top_time
set target [top_register_mean]
set count 0
foreach pass {1 2 3} {
  set added 0
  foreach leaf $leaves {
    lassign $leaf driver pins
    set missing [expr {$target - [top_mean $pins]}]
    set cells [expr {int(round($missing / $free_register_delay_step))}]
    for {set i 0} {$i < $cells} {incr i} {
      set input [$driver findITerm A]
      set net [top_add_net free_clock_delay_net_$count]
      lassign [$driver getLocation] x y
      set cell [top_add_cell $free_register_delay_cell free_clock_delay_$count $x $y]
      [$cell findITerm A] connect [$input getNet]
      $input disconnect
      $input connect $net
      [$cell findITerm Y] connect $net
      incr count
      incr added
    }
  }
  top_time
  set target [top_register_mean]
  puts [format "free registers: pass %d, %d delay cells added, mean %.1f ps" $pass $added $target]
  if {!$added} break
}
foreach leaf $leaves {
  lassign $leaf driver pins
  puts [format "free leaf %-40s %4d registers %+7.1f ps off the mean" [$driver getName] \
    [llength $pins] [expr {[top_mean $pins] - $target}]]
}

# DELAY CHAIN AT THE CLOCK PORT
# The ingress, 225 um of channel from the clk pin, needs its pin 300 ps before the top's
# registers, which the builder's tree cannot give. A chain of delay cells at the port delays the
# register tree, hung at tap K, and each partition is fed from the tap that brings its flops
# (pin arrival plus the view's insertion) closest to the registers' mean.
set port_box [[$block findBTerm clk] getBBox]
set start_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0}]
set start_y [expr {[$port_box yMax] + 3.0 * $dbu}]
set taps [list $port_net]
for {set i 1} {$i <= $clock_chain_length} {incr i} {
  set net [top_add_net clock_chain_net_$i]
  set cell [top_add_cell $clock_chain_cell clock_chain_$i \
    [expr {$start_x + (($i % 8) - 4) * 1.5 * $dbu}] [expr {$start_y + ($i / 8) * 1.08 * $dbu}]]
  [$cell findITerm A] connect [lindex $taps end]
  [$cell findITerm Y] connect $net
  lappend taps $net
}

# The register tree's root stands 90 um from the pin. A repeater at the chain drives that wire,
# so that the tap that takes the tree is loaded like the others.
set root_input ""
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal] && ![string match clock_chain_* [[$iterm getInst] getName]]} {
    set root_input $iterm
  }
}
set root_repeater [top_add_cell $clock_feed_buffer clock_root_feed $start_x [expr {$start_y + 3.0 * $dbu}]]
set root_net [top_add_net clock_root_feed_net]
$root_input disconnect
$root_input connect $root_net
[$root_repeater findITerm Y] connect $root_net
set root_input [$root_repeater findITerm A]
$root_input connect $port_net

# PARTITION FEEDS
# Each feed runs from the chain up the channel under the clk pin, then along the channel below
# the partition to its pin, with a repeater every clock_feed_spacing (um) and one at the pin.
proc feed_points {x0 y0 inst pin_x pin_y} {
  set block [ord::get_db_block]
  set box [$inst getBBox]
  set floor 0
  foreach other [$block getInsts] {
    if {![[$other getMaster] isBlock] || $other eq $inst} continue
    set obox [$other getBBox]
    if {[$obox yMax] <= [$box yMin] && [$obox xMax] > [$box xMin] && [$obox xMin] < [$box xMax]} {
      set floor [expr {max($floor, [$obox yMax])}]
    }
  }
  set channel_y [expr {($floor + [$box yMin]) / 2.0}]
  if {$channel_y < $y0} {
    set channel_y $y0
  }
  return [list $x0 $y0 $x0 $channel_y $pin_x $channel_y $pin_x $pin_y]
}

proc point_along {points distance} {
  foreach {x0 y0} [lrange $points 0 1] break
  foreach {x1 y1} [lrange $points 2 end] {
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$distance <= $length && $length > 0} {
      set f [expr {$distance / $length}]
      return [list [expr {$x0 + $f * ($x1 - $x0)}] [expr {$y0 + $f * ($y1 - $y0)}]]
    }
    set distance [expr {$distance - $length}]
    set x0 $x1
    set y0 $y1
  }
  return [list $x0 $y0]
}

set feeds {}
set index 0
foreach entry $partition_pins {
  lassign $entry inst iterm
  lassign [$iterm getAvgXY] found pin_x pin_y
  set points [feed_points $start_x $start_y $inst $pin_x [expr {$pin_y - 1.5 * $dbu}]]
  set length 0.0
  set previous [lrange $points 0 1]
  foreach {x y} [lrange $points 2 end] {
    set length [expr {$length + abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1])}]
    set previous [list $x $y]
  }
  set stages [expr {max(1, int(ceil($length / ($clock_feed_spacing * $dbu))))}]
  set first ""
  set net ""
  for {set stage 0} {$stage <= $stages} {incr stage} {
    lassign [point_along $points [expr {$length * $stage / $stages}]] x y
    set master [expr {$stage == $stages ? $partition_clock_buffer : $clock_feed_buffer}]
    set cell [top_add_cell $master partition_feed_${index}_$stage $x $y]
    if {$net ne ""} {
      [$cell findITerm A] connect $net
    } else {
      set first [$cell findITerm A]
    }
    set net [top_add_net partition_feed_net_${index}_$stage]
    [$cell findITerm Y] connect $net
  }
  $iterm connect $net
  lappend feeds [list [$inst getName] $first [top_view_insertion [[$inst getMaster] getName]]]
  puts [format "partition feed %-22s %6.1f um, %d repeaters" [$inst getName] [expr {$length / $dbu}] $stages]
  incr index
}

# TAPS
# First every feed and the register tree on the port's net, then the tap of each from the chain's
# delays, then each feed tried one tap either side.
proc move_to {iterm net} {
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

proc flops_of {entry} {
  lassign $entry name first insertion
  return [expr {[top_clock_arrival $name/clk] + $insertion}]
}

foreach entry $feeds {
  move_to [lindex $entry 1] $port_net
}
top_time
set mean0 [top_register_mean]
set delays [list [top_clock_arrival clock_chain_1/A]]
for {set i 1} {$i <= $clock_chain_length} {incr i} {
  lappend delays [top_clock_arrival clock_chain_$i/Y]
}
set delays [lmap delay $delays {expr {$delay - [lindex $delays 0]}}]

# The register tree takes the first tap that leaves no partition more than half a step late, or
# the next one if that leaves the worst partition closer to the mean, each partition taking its
# best tap in the sum of the chain's delays and the feeds' own.
proc best_tap {offset delays} {
  set best 0
  for {set tap 0} {$tap < [llength $delays]} {incr tap} {
    if {abs($offset + [lindex $delays $tap]) < abs($offset + [lindex $delays $best])} {
      set best $tap
    }
  }
  return $best
}

set offsets [lmap entry $feeds {expr {[flops_of $entry] - $mean0}}]
set lateness [tcl::mathfunc::max {*}$offsets]
set first_tap 0
while {$first_tap < $clock_chain_length &&
       [lindex $delays $first_tap] < $lateness - 0.5 * [lindex $delays end] / $clock_chain_length} {
  incr first_tap
}
set root_tap $first_tap
set root_cost 1e9
foreach tap [list $first_tap [expr {min($first_tap + 1, $clock_chain_length)}]] {
  set cost 0.0
  foreach offset $offsets {
    set error [expr {$offset - [lindex $delays $tap]}]
    set cost [expr {max($cost, abs($error + [lindex $delays [best_tap $error $delays]]))}]
  }
  if {$cost < $root_cost - 0.5} {
    set root_tap $tap
    set root_cost $cost
  }
}
puts "clock chain: tap delays [lmap delay $delays {format %.1f $delay}]"
puts "clock chain: partition offsets [lmap offset $offsets {format %+.1f $offset}]"
puts [format "clock chain: registers' mean %.1f ps on the port's net, register tree at tap %d (%.1f ps), worst partition %.1f ps off" \
  $mean0 $root_tap [lindex $delays $root_tap] $root_cost]
set choices [lmap offset $offsets {best_tap [expr {$offset - [lindex $delays $root_tap]}] $delays}]
move_to $root_input [lindex $taps $root_tap]
foreach entry $feeds tap $choices {
  move_to [lindex $entry 1] [lindex $taps $tap]
}
top_time
set target [top_register_mean]

# The chain's delays shift once the feeds leave the port's net, so each feed then walks along the
# chain, timed at each tap, while that brings it closer to the mean.
set final {}
foreach entry $feeds tap $choices {
  set best_error [expr {[flops_of $entry] - $target}]
  while {1} {
    set other [expr {$best_error > 0 ? $tap - 1 : $tap + 1}]
    if {$other < 0 || $other > $clock_chain_length} break
    move_to [lindex $entry 1] [lindex $taps $other]
    top_time
    set error [expr {[flops_of $entry] - $target}]
    if {abs($error) >= abs($best_error)} {
      move_to [lindex $entry 1] [lindex $taps $tap]
      break
    }
    set tap $other
    set best_error $error
  }
  lappend final $tap
  puts [format "partition clock: %-22s tap %2d, %+7.1f ps off the top's mean" [lindex $entry 0] $tap $best_error]
}
top_time

# The chain's step is one cell's delay, about 28 ps at SS. The repeaters of each feed are sized
# together to take up the rest.
foreach entry $feeds {
  set repeaters {}
  set net [[[$block findInst [lindex $entry 0]] findITerm clk] getNet]
  while {1} {
    set driver [[$net getFirstOutput] getInst]
    lappend repeaters $driver
    set net [[$driver findITerm A] getNet]
    if {![string match partition_feed_* [$net getName]]} break
  }
  set repeaters [lrange $repeaters 1 end]
  set best [[[lindex $repeaters 0] getMaster] getName]
  set best_error [expr {[flops_of $entry] - $target}]
  foreach master $clock_feed_buffer_sizes {
    foreach repeater $repeaters {
      $repeater swapMaster [[ord::get_db] findMaster $master]
    }
    top_time
    set error [expr {[flops_of $entry] - $target}]
    if {abs($error) < abs($best_error)} {
      set best $master
      set best_error $error
    }
  }
  foreach repeater $repeaters {
    $repeater swapMaster [[ord::get_db] findMaster $best]
  }
  puts [format "partition clock: %-22s repeaters %-20s %+7.1f ps off the top's mean" [lindex $entry 0] $best $best_error]
}

# Chain cells past the last tap in use go.
set last [tcl::mathfunc::max $root_tap {*}$final]
for {set i [expr {$clock_chain_length}]} {$i > $last} {incr i -1} {
  set cell [$block findInst clock_chain_$i]
  set net [lindex $taps $i]
  odb::dbInst_destroy $cell
  odb::dbNet_destroy $net
}
top_time
detailed_placement

# CONSTRAINTS AFTER THE TREE
# Port delays now count from the registers' mean arrival.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
flow_report_corners [flow_report corners_before]

# TIMING REPAIR
# Setup at SS, hold at SS and FF. Hold keeps a margin for the paths inside the partitions, which
# read 4 to 6 ps worse in flat timing than in a partition's own.
repair_timing -setup -setup_margin 15 -repair_tns 100
# With the partitions' placement views the hold buffers can reach the resizer's limit (RSZ-0060).
# What is left then stands in the reports.
top_repair_hold
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# REPORTS
flow_report_corners [flow_report corners]
report_clock_skew > [flow_report skew]
report_clock_latency > [flow_report latency]
top_report_partition_clocks [flow_report partition_clocks] [top_register_mean]
top_report_timing timing

flow_save
