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
# tree to meet it. They are taken off the net here and hung on the register tree once it is built.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set partition_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm clk]
  lappend partition_pins [list $inst $iterm [$iterm getNet]]
  $iterm disconnect
}
set root [lindex $partition_pins 0 2]

# TREE
repair_clock_inverters
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load -balance_levels
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# PARTITION CLOCK BUFFERS
# A partition's flops see its clk pin's arrival plus the view's insertion. Each pin gets a
# buffer of its own at the pin, fed from the net of the ungated tree that brings the pin's
# arrival plus insertion closest to the top flops' mean at SS. Only nets reached from the root
# through buffers are taken, never a gated branch.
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

set buffer_master [[ord::get_db] findMaster $partition_clock_buffer]
set tree [lrange [tree_nets $root] 1 end]
set partitions {}
set index 0
foreach entry $partition_pins {
  lassign $entry inst iterm
  lassign [$iterm getAvgXY] found x y
  set buffer [odb::dbInst_create $block $buffer_master partition_clkbuf_$index]
  set output [odb::dbNet_create $block partition_clknet_$index]
  $output setSigType CLOCK
  [$buffer findITerm Y] connect $output
  $iterm connect $output
  set box [$inst getBBox]
  if {$y - [$box yMin] < [$box yMax] - $y} {
    $buffer setLocation $x [expr {[$box yMin] - round(1.5 * $dbu)}]
  } else {
    $buffer setLocation $x [expr {[$box yMax] + round(0.5 * $dbu)}]
  }
  $buffer setPlacementStatus PLACED
  [$buffer findITerm VDD] connect [$block findNet VDD]
  [$buffer findITerm VSS] connect [$block findNet VSS]
  lappend partitions [list [$inst getName] $buffer [top_view_insertion [[$inst getMaster] getName]]]
  incr index
}

# Each buffer in turn takes the net that brings its partition closest to the mean, with the
# others connected and the mean timed again, since the buffers load the shared nets. The port's
# own net is left out because its load would move the whole tree. A second pass corrects for the
# buffers connected after each one.
foreach pass {1 2} {
  foreach entry $partitions {
    lassign $entry name buffer insertion
    set input [$buffer findITerm A]
    if {[$input getNet] ne "NULL"} {
      $input disconnect
    }
    set best ""
    set best_error 1e9
    foreach net $tree {
      $input connect $net
      estimate_parasitics -placement
      set error [expr {[top_clock_arrival $name/clk] + $insertion - [top_register_mean]}]
      if {abs($error) < abs($best_error)} {
        set best $net
        set best_error $error
      }
      $input disconnect
    }
    $input connect $best
    puts [format "partition clock: pass %d, %-20s fed from %-28s %+7.1f ps off the top's mean" \
      $pass $name [$best getName] $best_error]
  }
}
estimate_parasitics -placement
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
if {[catch {repair_timing -hold -hold_margin $hold_margin -setup_margin 0} message]} {
  utl::warn FLW 24 "hold repair stopped: $message"
}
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
