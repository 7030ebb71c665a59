# BACKEND SETTINGS
# Kept here rather than in settings.tcl, which every stage through placement depends on.
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set partition_clock_buffer BUFx12_ASAP7_75t_L
set clock_feed_buffer BUFx12_ASAP7_75t_L
set clock_feed_buffer_sizes {BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L
  BUFx16f_ASAP7_75t_L}
set clock_feed_spacing 60.0  ;# um
set clock_chain_cell BUFx4_ASAP7_75t_L
set clock_chain_length 16
set free_register_delay_cell BUFx2_ASAP7_75t_L
set free_register_delay_step 25.0  ;# ps
set free_leaf_reach 20.0  ;# um
set hold_margin 10  ;# ps, for the flat timing inside the partitions
set partition_hold_margin 5  ;# ps more, on paths captured at a partition's input pin
set constant_output_buffer BUFx4_ASAP7_75t_L

# Global route adjustments by layer. Over the partitions only M6 and M7 are free, and the
# eviction buses fill them.
set route_adjustments {M2 0.5 M3 0.3 M4 0.2 M5 0.2 M6 0.05 M7 0.05}

# OPENING A STAGE
# Both corners with the partitions' views of each, as the generic stages read them. Once the tree
# is built, the SDC is read with ::clock_tree_built set, so the port delays count from the
# registers' mean arrival.
proc top_open {tree_built} {
  global platform
  read_db $::env(FLOW_IN)
  flow_read_corners
  set ::clock_tree_built $tree_built
  read_sdc $::env(FLOW_SDC)
  source $platform/setRC.tcl
  # The platform gives M8 and M9 no resistance. These are the extraction rules' values.
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-01
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-01
}

# PARTITION CLOCK PINS
# Insertion of a partition's view at the slow corner, in ps: the max_clock_tree_path arc of clk.
proc top_view_insertion {master} {
  global macro_libs
  foreach lib $macro_libs {
    set path [string map {CORNER slow} $lib]
    if {[file rootname [file tail $path]] ne "${master}_slow"} continue
    set file [open $path]
    set text [read $file]
    close $file
    if {![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.eE+]+)"\)} $text -> value]} {
      utl::error FLW 20 "no max_clock_tree_path arc on clk in $path"
    }
    # Views carry the time unit of the SDC they were written from.
    if {![regexp {time_unit\s*:\s*"1(ps|ns)"} $text -> unit]} {
      utl::error FLW 22 "no time unit of ps or ns in $path"
    }
    return [expr {$unit eq "ns" ? $value * 1000.0 : $value}]
  }
  utl::error FLW 21 "no slow view of $master among $macro_libs"
}

# Late arrival of a rising clock at a pin, in ps.
proc top_clock_arrival {pin_name} {
  return [get_property [get_pins $pin_name] arrival_max_rise]
}

# Mean arrival over the top's own flops.
proc top_register_mean {} {
  set total 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set total [expr {$total + [top_clock_arrival [$inst getName]/CLK]}]
    incr count
  }
  return [expr {$total / $count}]
}

# {instance pin master arrival insertion} for each partition's clk pin.
proc top_partition_clocks {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set pin "[$inst getName]/clk"
    lappend found [list [$inst getName] $pin [$master getName] [top_clock_arrival $pin] \
      [top_view_insertion [$master getName]]]
  }
  return [lsort -dictionary -index 0 $found]
}

proc top_report_partition_clocks {file target} {
  set out [open $file w]
  puts $out [format "%-22s %10s %10s %10s %10s" partition "pin (ps)" "view (ps)" "flops (ps)" "off (ps)"]
  foreach entry [top_partition_clocks] {
    lassign $entry name pin master arrival insertion
    puts $out [format "%-22s %10.1f %10.1f %10.1f %+10.1f" $name $arrival $insertion \
      [expr {$arrival + $insertion}] [expr {$arrival + $insertion - $target}]]
  }
  puts $out [format "%-22s %43.1f" "top registers (mean)" $target]
  close $out
}

# HOLD REPAIR
# Flat timing read hold 11.2 ps worse than the views at bank 0's input: the ingress's view gives a
# clock to output 6.9 ps slower than its netlist, and the bank's clock pin sits 4.7 ps later flat.
# Paths captured at a partition's pins are therefore repaired to the top's margin plus
# partition_hold_margin, by a hold uncertainty on the partitions' clock pins that only the repair
# sees. A pin's uncertainty replaces the clock's, so the SDC's values are read and restated.
proc top_repair_hold {} {
  global hold_margin partition_hold_margin
  set file [open $::env(FLOW_SDC)]
  set text [read $file]
  close $file
  foreach check {setup hold} {
    if {![regexp "set_clock_uncertainty -$check (\[0-9.\]+)" $text -> value]} {
      utl::error FLW 25 "no $check uncertainty in $::env(FLOW_SDC)"
    }
    set uncertainty($check) $value
  }
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend pins [get_pins [$inst getName]/clk]
    }
  }
  set_clock_uncertainty -setup $uncertainty(setup) $pins
  set_clock_uncertainty -hold [expr {$uncertainty(hold) + $partition_hold_margin}] $pins
  if {[catch {repair_timing -hold -hold_margin $hold_margin -setup_margin 0} message]} {
    utl::warn FLW 24 "hold repair stopped: $message"
  }
  unset_clock_uncertainty -setup -hold $pins
}

# REPORTS
proc top_report_timing {name} {
  set file [flow_report $name]
  report_worst_slack -max > $file
  report_worst_slack -min >> $file
  report_tns >> $file
  foreach corner {slow fast} {
    report_checks -scenes $corner -path_delay min -group_path_count 5 -fields {slew cap} -digits 1 >> $file
  }
  report_checks -scenes slow -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
}
