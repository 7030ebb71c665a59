source flow/scripts/load.tcl
source flow/scripts/corners.tcl
source flow/sau_top/backend.tcl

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

# INGRESS FEED IN SLVT
# On the routed layout the ingress's feed arrives 46 ps later than the tree stage timed it, since
# one leg detours over 120 um through the band, and the ingress's flops stand 51 ps after the
# top's registers. That costs hold on every link into the ingress and puts core skew over its
# limit in flat timing. Its repeaters take their SLVT twins, which keep footprint and wires.
set feed_cells {}
set pin [get_pins u_ingress/clk]
while {1} {
  set driver [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
  if {$driver eq "" || ![string match partition_feed_* [get_full_name [$driver instance]]]} break
  lappend feed_cells [get_full_name [$driver instance]]
  set pin [lindex [get_pins -of_objects [$driver instance] -filter "direction == input"] 0]
}
foreach name $feed_cells {
  set master [get_property [get_cells $name] ref_name]
  regsub {_ASAP7_75t_(L|R)$} $master {_ASAP7_75t_SL} twin
  replace_cell [get_cells $name] $twin
  puts "feed: $name from $master to $twin"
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
# The design-rule repair leaves nets that a partition's output pin drives, and some of those run
# from a bank's eviction outputs across the array to the egress FIFO (399 ps of slew at SS in
# sign-off, against 320). Such a net gets a repeater beside the pin when a load's slew at SS
# exceeds output_slew_limit (ps).
set output_slew_limit 256.0
set output_repeater BUFx4_ASAP7_75t_SL
set output_repeaters 0
foreach cell [get_cells -filter "ref_name =~ sau_*" *] {
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    set loads [get_pins -of_objects $net -filter "direction == input"]
    if {![llength $loads]} continue
    set worst [tcl::mathfunc::max {*}[lmap load $loads {get_property $load slew_max}]]
    if {$worst <= $output_slew_limit} continue
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    insert_buffer -buffer_cell $output_repeater -load_pins $loads \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name partition_output_repeater -net_name partition_output_net
    puts [format "output: %s, %d loads up to %.0f ps" [get_full_name $pin] [llength $loads] $worst]
    incr output_repeaters
  }
}
puts "outputs: $output_repeaters partition output nets get a repeater beside the pin"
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
# The router can stop with DRT-1231 on a pin without an access point, also on a net that was not
# touched here. That net loses its wires too, and the route starts again.
global_connect
set_routing_layers -signal $min_routing_layer-$top_routing_layer -clock M4-$top_routing_layer
set route_log [flow_report route_log]
set route [list detailed_route -output_drc [flow_report drc] -droute_end_iter 10 -verbose 1]
for {set attempt 1} {[catch {tee -file $route_log $route} message]} {incr attempt} {
  set file [open $route_log]
  set log [read $file]
  close $file
  if {$attempt > 3 || ![regexp {Pin (\S+)/(\S+) does not have access point} $log -> inst_name pin]} {
    utl::error FLW 54 "detailed route stopped: $message"
  }
  set net [[[$block findInst $inst_name] findITerm $pin] getNet]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts "route: no access point at $inst_name/$pin, [$net getName] is routed again"
}
check_antennas -report_file [flow_report antennas]
if {![design_is_routed]} {
  utl::error FLW 55 "nets left unrouted"
}

flow_save
