source flow/scripts/load.tcl
source flow/scripts/corners.tcl
read_db $::env(FLOW_IN)
flow_read_corners
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$top_routing_layer -clock M4-$top_routing_layer

# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um. The tree is routed on M4 and M5, and M5 has 19,
# so the tree is built and timed with M5's figures.
set_wire_rc -clock -layer M5

# MACRO CLOCK PINS
# The tree builder would give the register-file macros a tree of their own and clock them well
# before the registers. Their clock pins are taken off the net here and hung on the register tree
# once it is built.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set macro_clocks {}
if {[info exists macro_clock_pins]} {
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin $macro_clock_pins {
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
      lappend macro_clocks [list $iterm [[$iterm getNet] getName]]
      $iterm disconnect
    }
  }
}
puts "macro clock pins taken off the tree: [llength $macro_clocks]"

# SCAN INPUTS
# The chains are stitched after the port buffers went in, so a scan_in pin drives the first flop
# of its chain directly, across the level. A buffer at the pin lets timing repair treat the wire.
set buffer_master [[ord::get_db] findMaster $port_buffer]
foreach term [$block getBTerms] {
  if {![string match scan_in* [$term getName]]} continue
  set net [$term getNet]
  set loads [$net getITerms]
  if {![llength $loads]} continue
  regsub -all {\W} [$term getName] _ name
  set buffer [odb::dbInst_create $block $buffer_master ${name}_buffer]
  set buffered [odb::dbNet_create $block ${name}_buffered]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $buffered
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
  [$buffer findITerm VDD] connect [$block findNet VDD]
  [$buffer findITerm VSS] connect [$block findNet VSS]
  set box [$term getBBox]
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
}

# TREE
# Levels are balanced across the clock gates, so that gated and free registers arrive together.
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load -balance_levels \
  -buf_list $clock_buffers -root_buf $clock_root_buffer -distance_between_buffers $clock_buffer_distance \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# MACRO CLOCK BUFFERS
# The clock pins of each macro pair face one channel. Each channel gets one buffer, fed from the
# net of the ungated register tree that brings its pins closest to the registers' mean arrival
# less macro_clock_lead (ps) at SS. The early clock covers the macros' 50 ps input hold without
# delay chains, and gives the read path the same time back. Only nets reached from the pins'
# own clock net through buffers are taken, never a gated branch.
proc clock_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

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

if {[llength $macro_clocks]} {
  set total 0.0
  set count 0
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set total [expr {$total + [clock_arrival [get_pins [$inst getName]/CLK]]}]
    incr count
  }
  set target [expr {$total / $count - $macro_clock_lead}]
  puts [format "registers' mean clock arrival %.1f ps over %d flops, macro target %.1f ps" \
    [expr {$total / $count}] $count $target]

  # Pins by channel, west to east.
  set pins {}
  foreach entry $macro_clocks {
    lassign $entry iterm net_name
    lassign [$iterm getAvgXY] found x y
    lappend pins [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $iterm $net_name]
  }
  set groups {}
  set group {}
  set last_x -1e9
  foreach pin [lsort -real -index 0 $pins] {
    if {[lindex $pin 0] - $last_x > $macro_clock_channel && [llength $group]} {
      lappend groups $group
      set group {}
    }
    lappend group $pin
    set last_x [lindex $pin 0]
  }
  lappend groups $group

  set buffer_master [[ord::get_db] findMaster $macro_clock_buffer]
  set channels {}
  set index 0
  foreach group $groups {
    set x [expr {[tcl::mathop::+ {*}[lmap pin $group {lindex $pin 0}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap pin $group {lindex $pin 1}]] / [llength $group]}]
    set root [$block findNet [lindex $group 0 3]]
    set buffer [odb::dbInst_create $block $buffer_master macro_clkbuf_$index]
    set output [odb::dbNet_create $block macro_clknet_$index]
    $output setSigType CLOCK
    [$buffer findITerm Y] connect $output
    foreach pin $group {
      [lindex $pin 2] connect $output
    }
    $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm VDD] connect [$block findNet VDD]
    [$buffer findITerm VSS] connect [$block findNet VSS]

    # Candidates in reach, in the order of their driver's arrival against the target.
    set candidates {}
    foreach net [tree_nets $root] {
      if {[string match macro_clknet_* [$net getName]]} continue
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      if {$driver eq ""} continue
      lassign [[$driver getInst] getLocation] dx dy
      set distance [expr {abs(double($dx) / $dbu - $x) + abs(double($dy) / $dbu - $y)}]
      if {$distance > $macro_clock_reach} continue
      set arrival [clock_arrival [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]]
      lappend candidates [list $net [expr {abs($arrival + $macro_clock_buffer_delay - $target)}]]
    }
    if {![llength $candidates]} {
      utl::error FLW 30 "no net of the register tree within $macro_clock_reach um of macro channel $index"
    }
    set candidates [lmap candidate [lrange [lsort -real -index 1 $candidates] 0 $macro_clock_tries] {lindex $candidate 0}]
    set probe [[[lindex $group 0 2] getInst] getName]/[[[lindex $group 0 2] getMTerm] getName]
    lappend channels [list $buffer $candidates $probe $x [llength $group]]
    incr index
  }

  # Each channel in turn takes the candidate that brings its pins closest to the target with the
  # others connected. A second pass corrects for the load that later channels put on shared nets.
  foreach pass {1 2} {
    foreach channel $channels {
      lassign $channel buffer candidates probe x count
      set input [$buffer findITerm A]
      if {[$input getNet] ne "NULL"} {
        $input disconnect
      }
      set best ""
      set best_error 1e9
      foreach net $candidates {
        $input connect $net
        estimate_parasitics -placement
        set error [expr {abs([clock_arrival [get_pins $probe]] - $target)}]
        if {$error < $best_error} {
          set best $net
          set best_error $error
        }
        $input disconnect
      }
      $input connect $best
      puts [format "macro clock: pass %d, %s at x %.1f um, %d pins, fed from %s, %.1f ps off the target" \
        $pass [$buffer getName] $x $count [$best getName] $best_error]
    }
  }
  estimate_parasitics -placement
  foreach pin $pins {
    set iterm [lindex $pin 2]
    set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    puts [format "macro clock arrival: %-50s %.1f ps" $name [clock_arrival [get_pins $name]]]
  }
}

# LEGALIZATION
# The tree's buffers are placed where the builder wanted them. They are legalized before timing
# repair, so that repair sees the tree as it will stay.
detailed_placement
estimate_parasitics -placement

# CONSTRAINTS AFTER THE TREE
# The port delays now count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
report_clock_skew > [flow_report skew_before]
flow_report_corners [flow_report corners_before]

# TIMING REPAIR
# Setup at SS, hold at SS and FF, then legalization of the new cells.
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -setup_margin 0
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# REPORTS
flow_report_corners [flow_report corners]
report_clock_skew > [flow_report skew]
report_clock_latency > [flow_report latency]
report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > [flow_report setup]
report_checks -path_delay min -scenes fast -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > [flow_report hold]
report_design_area > [flow_report area]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [flow_report drv]
flow_report_clock_slew

flow_save
