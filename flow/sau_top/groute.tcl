source flow/scripts/load.tcl
source flow/scripts/corners.tcl
source flow/sau_top/backend.tcl
top_open 1
set_dont_use $dont_use_cells

# CONSTANT PARTITION OUTPUTS
# A partition output that is tied inside the partition has no arc in its view, so the top sees no
# slew on its wire. The ingress drives the four banks' unused upd_op[1] that way through a BUFx2,
# and bank 3's input read 423 ps in flat timing. Each such pin gets the partitions' assumed port
# driver beside it, which the design-rule repair below then sees.
# The buffer and its input net need names of their own. With one name for both, the extraction
# writes the net's nodes as NAME:1, which the SPEF reader takes for pins of the instance, and the
# net came out of sign-off without parasitics.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set constant_outputs {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e6} continue
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    insert_buffer -net [get_nets [$net getName]] -buffer_cell $constant_output_buffer -location [list $x $y] \
      -buffer_name constant_output_buffer -net_name constant_output_net
    lappend constant_outputs $pin
  }
}
puts "constant partition outputs buffered: [llength $constant_outputs]"
if {[llength $constant_outputs]} {
  detailed_placement
}

# GLOBAL ROUTE
# Signals up to M7, which crosses the banks on M6 and M7 and the ingress on M7. M8 and M9 carry
# only the supply mesh.
set_routing_layers -signal $min_routing_layer-$top_routing_layer -clock M4-$top_routing_layer
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
pin_access

# CLOCK NETS FIRST
# Routed together with the signals, the partitions' clock feeds took detours round the crowded
# channels: on the top rebuilt on the mended bank, bank 0's flops stood 72.6 ps after the top's
# registers in flat timing at SS, where the tree stage had them 3.8 ps after on its estimates,
# and the ingress's feed leg from the bank columns' channel to the ingress ran 173 um for a hop of
# 57 um. So the clock nets are routed first, alone: every other signal net gives up its pins for
# that route and takes them back in an incremental route, which keeps the clock nets' routes. The
# global router leaves out a net it did not see at the start, so the nets stay in the database
# and only their pins leave them.
proc top_route_clocks_first {report} {
  set block [ord::get_db_block]
  # Pins of a dont_touch instance or net cannot leave their nets, so the marks are lifted for
  # the two routes.
  set touched [lmap inst [$block getInsts] {expr {[$inst isDoNotTouch] ? $inst : [continue]}}]
  foreach inst $touched {
    $inst setDoNotTouch 0
  }
  set saved {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} continue
    set iterms [$net getITerms]
    set bterms [$net getBTerms]
    if {[llength $iterms] + [llength $bterms] < 2} continue
    set touch [$net isDoNotTouch]
    $net setDoNotTouch 0
    lappend saved [list $net $iterms $bterms $touch]
    foreach iterm $iterms {
      $iterm disconnect
    }
    foreach bterm $bterms {
      $bterm disconnect
    }
  }
  global_route -verbose
  global_route -start_incremental
  foreach entry $saved {
    lassign $entry net iterms bterms touch
    foreach iterm $iterms {
      $iterm connect $net
    }
    foreach bterm $bterms {
      $bterm connect $net
    }
    $net setDoNotTouch $touch
  }
  foreach inst $touched {
    $inst setDoNotTouch 1
  }
  global_route -end_incremental -congestion_report_file $report -verbose
  puts "clock nets routed first; [llength $saved] signal nets routed after them"
}

# Each partition feed net's global route length against the distance between its pins, in um.
proc top_report_feed_routes {file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set names [lsort -dictionary [lmap net [$block getNets] {
    expr {[string match partition_feed_net_* [$net getName]] ? [$net getName] : [continue]}}]]
  if {![llength $names]} {
    utl::error FLW 90 "no partition feed nets to report"
  }
  set lengths_file $file.lengths
  report_wire_length -net [get_nets $names] -global_route -file $lengths_file
  set lengths {}
  set in [open $lengths_file]
  foreach line [split [read $in] "\n"] {
    if {[regexp {^grt: (\S+) ([0-9.]+) } $line -> net length]} {
      dict set lengths $net $length
    }
  }
  close $in
  file delete $lengths_file
  set out [open $file w]
  puts $out [format "%-28s %10s %10s %7s" net "route (um)" "pins (um)" ratio]
  foreach name $names {
    if {![dict exists $lengths $name]} {
      utl::error FLW 91 "no global route length for $name"
    }
    set xs {}
    set ys {}
    foreach iterm [[$block findNet $name] getITerms] {
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    set length [dict get $lengths $name]
    puts $out [format "%-28s %10.1f %10.1f %7.2f" $name $length $span \
      [expr {$span > 0 ? $length / $span : 0.0}]]
  }
  close $out
}

top_route_clocks_first [flow_report congestion]
top_report_feed_routes [flow_report feed_routes]
estimate_parasitics -global_routing
top_report_partition_clocks [flow_report partition_clocks_routed] [top_register_mean]
top_report_timing timing_before_repair

# Nets on both sides of each constant output's buffer
proc constant_output_nets {pins} {
  set nets {}
  foreach pin $pins {
    set net [get_nets -of_objects $pin]
    lappend nets $net
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
      set buffer [get_cells -of_objects $load]
      if {[get_property $buffer ref_name] eq $::constant_output_buffer} {
        lappend nets [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]
      }
    }
  }
  return $nets
}

set out [open [flow_report constant_outputs] w]
foreach net [constant_output_nets $constant_outputs] {
  puts $out [format "%-28s %3d guides" [get_full_name $net] [llength [[sta::sta_to_db_net $net] getGuides]]]
}
close $out
if {[llength $constant_outputs]} {
  report_wire_length -net [constant_output_nets $constant_outputs] -global_route \
    -file [flow_report constant_output_lengths]
}

# REPAIR ON ROUTED PARASITICS
# The incremental routes after repair may keep some overflow, which the detailed router then
# resolves or reports. Slew and capacitance keep a fifth in hand, as in the partitions. On the partitions' placement views the hold repair pads every path into a
# bank (about 1,800 buffers), and those routes overflowed (GRT-0116).

# The extraction puts a wire's coupling capacitance on the far node of each straight piece, so a
# long piece has up to twice the delay of the estimate's pi model. Eviction nets in the channel
# between the bank columns read 243 ps here and 398 ps at sign-off. The design-rule repair
# therefore sees layer values (kohm and fF a micron) fitted to the extracted slews of the routed
# top, with the resistance standing in for the moved capacitance. The timing repair keeps the
# platform's values.
set repair_layer_rc {
  M2 0.0402 0.1845
  M3 0.0418 0.1540
  M4 0.0268 0.1894
  M5 0.0347 0.1716
  M6 0.0186 0.2026
  M7 0.0171 0.1470
}
foreach {layer resistance capacitance} $repair_layer_rc {
  set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
}
estimate_parasitics -global_routing

# The test controls and the constant outputs are constants in the functional SDC, which keeps the
# repair off their nets, so they are freed for it. The first global route has taken scan_en round
# the ingress in every run so far, 1.65 to 1.86 ns at the ingress's pin.
flow_free_test_controls
if {[llength $constant_outputs]} {
  unset_case_analysis $constant_outputs
}
report_check_types -max_slew -max_capacitance -violators > [flow_report design_before_repair]
repair_design -slew_margin 20 -cap_margin 20
report_check_types -max_slew -max_capacitance -violators > [flow_report design_after_repair]

# Worst slew at the loads of each constant output's nets, as the repair left them
set out [open [flow_report constant_outputs] a]
foreach net [constant_output_nets $constant_outputs] {
  foreach load [get_pins -of_objects $net -filter "direction == input"] {
    set slew [expr {max([get_property $load slew_max_rise], [get_property $load slew_max_fall])}]
    puts $out [format "%-28s %-40s slew %7.1f ps" [get_full_name $net] [get_full_name $load] $slew]
  }
}
close $out

# The constants are set again rather than the SDC read again, which would pick the port delays'
# reference register anew on these estimates.
foreach port $test_controls {
  set_case_analysis 0 [get_ports $port]
}
if {[llength $constant_outputs]} {
  set_case_analysis 0 $constant_outputs
}
source $platform/setRC.tcl
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file [flow_report congestion_design]
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 10 -repair_tns 100
top_repair_hold
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file [flow_report congestion_timing]
check_placement -verbose
estimate_parasitics -global_routing

# REPORTS
flow_report_corners [flow_report corners]
top_report_timing timing

# Slew as the design-rule repair saw it
foreach {layer resistance capacitance} $repair_layer_rc {
  set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
}
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -violators > [flow_report repair_estimates]
source $platform/setRC.tcl

flow_save
