# CLOCK PARASITICS
# The clock nets keep the base's wires and are not in the global route, so their parasitics come
# from the base top's extraction, cut down to those nets. The tree is frozen.
proc eco_read_clock_parasitics {spef folder} {
  set clocks {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      dict set clocks [string map {\\ {}} [$net getName]] 1
    }
  }
  set source [open $spef]
  set copy $folder/clock_nets.spef
  set sink [open $copy w]
  set section header
  set names {}
  set keep 1
  set kept 0
  while {[gets $source line] >= 0} {
    if {[string match {\*NAME_MAP*} $line]} {
      set section map
    } elseif {[string match {\*PORTS*} $line]} {
      set section ports
    } elseif {[regexp {^\*D_NET \*(\d+)} $line -> index]} {
      set section net
      set keep [expr {[dict exists $names $index] && [dict exists $clocks [dict get $names $index]]}]
      incr kept $keep
    } elseif {$section eq "map" && [regexp {^\*(\d+) (\S+)$} $line -> index name]} {
      dict set names $index [string map {\\ {}} $name]
    }
    if {$section ne "net" || $keep} {
      puts $sink $line
    }
  }
  close $source
  close $sink
  if {$kept != [dict size $clocks]} {
    utl::error FLW 78 "$kept of [dict size $clocks] clock nets found in $spef"
  }
  foreach corner [flow_corners] {
    read_spef -corner $corner $copy
  }
}

# OUTPUT PATHS ON THE GLOBAL ROUTE
# The writeback and response outputs at SS on the global route's segments with the fitted layer
# values, the clock nets on the base's extraction.
proc eco_report_outputs {file spef} {
  eco_fitted_layer_rc
  estimate_parasitics -global_routing
  eco_read_clock_parasitics $spef [file dirname $file]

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
