source flow/scripts/load.tcl
source flow/scripts/corners.tcl
flow_open_corners
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$top_routing_layer -clock M4-$top_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$top_routing_layer $routing_adjustment

# RESET FAN-OUT AND TIE CELLS
# Where a level sets groute_reset_fanout, the reset's buffers that feed only buffers go before the
# route, and with groute_reset_flat_branches every buffer below the first row as well
# (flow_flatten_reset). Where it sets groute_split_ties, each tie cell is split into one beside
# each load. The new tie cells are legalized before the route.
if {[info exists groute_reset_fanout]} {
  flow_flatten_reset $reset_port [info exists groute_reset_flat_branches]
}
if {[info exists groute_split_ties]} {
  flow_split_ties
  detailed_placement
}

# OUTPUT REGISTERS
# Where a level names groute_output_flop_vt, the registers of outputs within 5 ps of missing setup
# on placement estimates take that Vt (flow_late_output_registers). The estimate is taken again
# after the swaps: a master swapped under an older estimate stopped the next repair with EST-0104.
if {[info exists groute_output_flop_vt]} {
  estimate_parasitics -placement
  flow_read_constraints
  dict for {name master} [flow_late_output_registers $groute_output_flop_vt 5] {
    puts "output register $name: [[[[ord::get_db_block] findInst $name] getMaster] getName] to $master"
    replace_cell $name $master
  }
  estimate_parasitics -placement
}

# GLOBAL ROUTE
global_route -congestion_iterations 100 -congestion_report_file [flow_report congestion] -verbose
estimate_parasitics -global_routing
flow_read_constraints
flow_report_corners [flow_report corners_before]

# INCREMENTAL REPAIR
# Design rules and timing are repaired again on the routed parasitics, and the nets that the
# repair or the legalizer touched are routed again each time. Slew and capacitance keep a fifth
# in hand, since the extracted wires put 22 pins of the ingress and 47 of the bank up to 7% over
# the slew limit.
repair_design -slew_margin 20 -cap_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file [flow_report congestion_design]
estimate_parasitics -global_routing

repair_timing -setup -setup_margin $setup_margin -repair_tns 100

# HOLD
# Hold is repaired at every corner of the level with groute_hold_margin (ps) in hand where a level
# sets it, and with the tree stage's margin otherwise. The margin covers what the detailed route
# does to hold against these estimates, so that the hold buffers are routed with every other net
# and the routed layout needs none. A level may keep setup slack through hold repair
# (hold_setup_margin, ps) for routing to use. Where it sets groute_hold_skips_reset, the reset's
# buffer tree is kept from the hold repair, which put a buffer there on the ingress that slowed
# every flop behind it.
set hold_target [expr {[info exists groute_hold_margin] ? $groute_hold_margin : $hold_margin}]
set reset_nets [expr {[info exists groute_hold_skips_reset] ? [flow_reset_tree_nets $reset_port] : {}}]
foreach net $reset_nets {
  $net setDoNotTouch 1
}
repair_timing -hold -hold_margin $hold_target \
  -setup_margin [expr {[info exists hold_setup_margin] ? $hold_setup_margin : 0}]
foreach net $reset_nets {
  $net setDoNotTouch 0
}
global_route -start_incremental

# Where a level sets groute_hold_room (ps), the loads that the repair leaves short of the margin get
# a BUFx2 in front of them when they have that much setup slack at SS (flow_buffer_late_loads),
# with the loads of the same net within groute_hold_near (ps).
set hold_buffers {}
if {[info exists groute_hold_room]} {
  set hold_buffers [flow_buffer_late_loads groute_hold $hold_target $groute_hold_room 1 $groute_hold_near]
}
detailed_placement
global_route -end_incremental -congestion_report_file [flow_report congestion_timing]

# The hold buffers take setup from their loads, and the first setup repair ran before them, so
# setup is repaired once more on the estimates with their nets routed, with 5 ps in hand as on
# the routed layout, and no buffer removed. The changed nets are routed again.
if {[llength $hold_buffers]} {
  estimate_parasitics -global_routing
  global_route -start_incremental
  repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_buffer_removal
  detailed_placement
  global_route -end_incremental -congestion_report_file [flow_report congestion_setup]
}

# A level may repair design rules once more after timing repair (drv_after_timing), since setup
# repair moved loads on the bank's long write nets and left a slew miss there.
if {[info exists drv_after_timing] && $drv_after_timing} {
  estimate_parasitics -global_routing
  repair_design -slew_margin 20 -cap_margin 20
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file [flow_report congestion_drv]
}

# Once their nets are routed, the hold buffers take the slowest Vt that keeps their loads' setup
# at SS (flow_fit_hold_buffers). This comes last, because a repair command after a swap under
# these estimates stops with EST-0104, and a Vt swap needs no new route.
if {[llength $hold_buffers]} {
  flow_fit_hold_buffers $hold_buffers 0
}
check_placement -verbose

# ANTENNAS
# The kit's technology LEF has no antenna rules, so there is nothing to repair. The check is
# kept to show it.
check_antennas -report_file [flow_report antennas]

# REPORTS
estimate_parasitics -global_routing
flow_report_corners [flow_report corners]
report_clock_skew > [flow_report skew]
report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > [flow_report setup]
report_checks -path_delay min -scenes [flow_corners] -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > [flow_report hold]
report_design_area > [flow_report area]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [flow_report drv]
flow_report_clock_slew

flow_save
