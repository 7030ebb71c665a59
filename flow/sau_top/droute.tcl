source flow/scripts/load.tcl
source flow/scripts/corners.tcl
source flow/sau_top/backend.tcl
top_open 1

# FILL
# Decap first, then plain fillers, each Vt's own, in every gap that the top's rows leave. The
# decap cells carry M1 shapes, so the fill goes in before detailed routing, which then sees them.
set fill_cells {}
foreach vt {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
check_placement -verbose
global_connect

# DETAILED ROUTE
# Guides come from the global route stored in the database. Five passes: on the top the router
# went 9,043, 1,080, 658, 86 and 80 violations, then stayed at 79 through passes of 12 minutes
# each. What is left stands in the router's report and in sign-off's drc.
set_routing_layers -signal $min_routing_layer-$top_routing_layer -clock M4-$top_routing_layer
detailed_route -output_drc [flow_report drc] -droute_end_iter 5 -verbose 1
check_antennas -report_file [flow_report antennas]
if {![design_is_routed]} {
  utl::error FLW 31 "nets left unrouted"
}

flow_save
