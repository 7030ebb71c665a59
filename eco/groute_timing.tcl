# SPEF SECTIONS
# The header and name map of a SPEF file, and each net's section with every name index written
# out, by net name without escapes.
proc eco_spef_sections {path} {
  set source [open $path]
  set header {}
  set names {}
  set sections {}
  set section header
  while {[gets $source line] >= 0} {
    if {[regexp {^\*D_NET \*(\d+)} $line -> index]} {
      set net [dict get $names $index]
      set section net
    }
    switch $section {
      header {
        if {[regexp {^\*(\d+) (\S+)$} $line -> index name]} {
          dict set names $index $name
        }
        lappend header $line
      }
      net {
        regsub -all {\*(\d+)} $line {[dict get $names \1]} line
        dict lappend sections [string map {\\ {}} $net] [subst -nobackslashes -novariables $line]
      }
    }
  }
  close $source
  return [list $header $sections]
}

# CLOCK PARASITICS
# The clock nets keep the base's wires and are not in the global route, so the estimate leaves
# them without wire. Their sections in the estimate's SPEF are replaced by those of the base top's
# extraction, since the tree is frozen, and the result is read back for every corner.
proc eco_spef_unit {header kind} {
  set scale {FF 1e-15 PF 1e-12 NF 1e-9 OHM 1.0 KOHM 1e3}
  foreach line $header {
    if {[regexp "^\\*${kind}_UNIT (\\S+) (\\S+)" $line -> value unit]} {
      return [expr {$value * [dict get $scale [string toupper $unit]]}]
    }
  }
  utl::error FLW 80 "no ${kind}_UNIT in a SPEF header"
}

proc eco_merge_clock_parasitics {estimate base merged} {
  lassign [eco_spef_sections $estimate] header sections
  lassign [eco_spef_sections $base] base_header base_sections
  set capacitance [expr {[eco_spef_unit $base_header C] / [eco_spef_unit $header C]}]
  set resistance [expr {[eco_spef_unit $base_header R] / [eco_spef_unit $header R]}]
  set clocks 0
  foreach net [[ord::get_db_block] getNets] {
    set name [string map {\\ {}} [$net getName]]
    if {[$net getSigType] ne "CLOCK" || ![dict exists $base_sections $name]} continue
    set lines {}
    set part {}
    foreach line [dict get $base_sections $name] {
      set factor 1.0
      if {[regexp {^\*(D_NET|CONN|CAP|RES|END)} $line -> part]} {
        set factor [expr {$part eq "D_NET" ? $capacitance : 1.0}]
      } elseif {$part eq "CAP"} {
        set factor $capacitance
      } elseif {$part eq "RES"} {
        set factor $resistance
      }
      if {$factor != 1.0 && [regexp {^(.*\s)(\S+)\s*$} $line -> head value] && [string is double -strict $value]} {
        set line $head[expr {$value * $factor}]
      }
      lappend lines $line
    }
    dict set sections $name $lines
    incr clocks
  }
  set sink [open $merged w]
  foreach line $header {
    if {![regexp {^\*\d+ } $line]} {
      puts $sink $line
    }
  }
  dict for {name lines} $sections {
    puts $sink [join $lines "\n"]
  }
  close $sink
  return $clocks
}

# OUTPUT PATHS ON THE GLOBAL ROUTE
# The writeback and response outputs at SS on the global route's segments with the fitted layer
# values, the clock nets on the base's extraction.
proc eco_report_outputs {file spef} {
  eco_fitted_layer_rc
  set folder [file dirname $file]
  file delete {*}[glob -nocomplain $folder/estimate*.spef $folder/merged_*.spef]
  estimate_parasitics -global_routing -spef_file $folder/estimate.spef
  set estimates [glob $folder/estimate*.spef]
  foreach corner [flow_corners] {
    set estimate [lindex [concat [lsearch -all -inline $estimates *$corner*] $estimates] 0]
    set merged $folder/merged_[file rootname [file tail $estimate]].spef
    if {![file exists $merged]} {
      set clocks [eco_merge_clock_parasitics $estimate $spef $merged]
      utl::info FLW 81 "$clocks clock nets on the base's extraction in [file tail $merged]"
    }
    read_spef -corner $corner $merged
  }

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
