# LAYER VALUES
# The values (kohm and fF a micron) that the top's own global route stage fits to the extraction
# for its design-rule repair.
proc eco_fitted_layer_rc {} {
  foreach {layer resistance capacitance} {
    M2 0.0402 0.1845
    M3 0.0418 0.1540
    M4 0.0268 0.1894
    M5 0.0347 0.1716
    M6 0.0186 0.2026
    M7 0.0171 0.1470
  } {
    set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
  }
}

# OUTPUT PATHS ON THE GLOBAL ROUTE
# The writeback and response outputs at SS on the routes that the global router holds, with the
# fitted layer values. The clock nets keep their detailed wires, which the router does not hold.
proc eco_report_outputs {file} {
  eco_fitted_layer_rc
  estimate_parasitics -global_routing

  set out [open $file w]
  puts $out [format "%-10s %8s %12s %10s %10s" outputs budget "worst (ps)" missing endpoints]
  foreach {group budget ports} {
    writeback 590 {wb_valid wb_data[*] wb_mask[*] wb_addr[*] wb_op[*]}
    response 530 {rsp_valid rsp_data[*]}
  } {
    set worst 1e9
    set missing 0
    set endpoints 0
    foreach port [get_ports $ports] {
      set slack [get_property $port slack_max]
      incr endpoints
      if {$slack eq "INF"} continue
      set worst [expr {min($worst, $slack)}]
      if {$slack < 0} {
        incr missing
      }
    }
    puts $out [format "%-10s %8d %+12.1f %10d %10d" $group $budget $worst $missing $endpoints]
  }
  puts $out ""
  close $out
  report_checks -scenes slow -path_delay max -to [get_ports {wb_valid wb_data[*] wb_mask[*] wb_addr[*] wb_op[*]}] \
    -group_path_count 3 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 >> $file
  report_checks -scenes slow -path_delay max -to [get_ports {rsp_valid rsp_data[*]}] \
    -group_path_count 1 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 >> $file
  report_worst_slack -max >> $file
  report_tns >> $file
  report_check_types -max_slew -max_capacitance -violators >> $file
}
