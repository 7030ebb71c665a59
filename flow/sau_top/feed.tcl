source flow/scripts/load.tcl
source flow/scripts/corners.tcl
source flow/sau_top/backend.tcl

# FEED VT WITHIN TIMING
# The repair stage gives each partition's feed repeaters the Vt that brings its flops nearest the
# top's register mean on the detailed route's extraction, before its own repairs and route, and
# without regard to the paths at the partition's pins. On the top built with its clock nets routed
# first, the ingress's feed in SLVT took its clock pin 34 ps earlier and left scan_in[10] into
# the ingress 31.5 ps short of setup at SS on the final stage's extraction. This stage takes the
# choice again on the repair stage's routed layout: each partition's feed repeaters may take SLVT,
# LVT or RVT, or a mix of two neighbouring Vts (the repeaters nearest the pin in the faster one),
# and the choice is the one nearest the mean that keeps the worst setup slack at the partition's
# pins at 0 or more (or as high as any choice gives) and its worst hold slack at hold_margin or
# more (or no lower than the repair stage left it). A Vt twin keeps the footprint and the wires,
# so nothing is routed again.
set spef $::env(FLOW_DIR)/feed.spef
exec env FLOW_SPEF=$spef openroad -no_init -no_splash -exit flow/scripts/extract.tcl >@ stdout 2>@ stderr

top_open 1
foreach corner [flow_corners] {
  read_spef -corner $corner $spef
}
flow_report_corners [flow_report corners_before]
top_report_partition_clocks [flow_report partition_clocks_before] [top_register_mean]

# Repeaters of the feed ahead of a partition's clock pin, from the pin back to the chain.
proc feed_repeaters {pin_name} {
  set cells {}
  set pin [get_pins $pin_name]
  while {1} {
    set driver [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
    if {$driver eq "" || ![string match partition_feed_* [get_full_name [$driver instance]]]} break
    lappend cells [get_full_name [$driver instance]]
    set pin [lindex [get_pins -of_objects [$driver instance] -filter "direction == input"] 0]
  }
  return $cells
}

# Worst setup and hold slack, in ps, over a partition's signal pins, at every corner.
proc feed_pin_slacks {name} {
  set setup 1e9
  set hold 1e9
  foreach pin [get_pins $name/*] {
    if {[get_property $pin direction] ni {input output}} continue
    if {[get_full_name $pin] eq "$name/clk"} continue
    set max [get_property $pin slack_max]
    set min [get_property $pin slack_min]
    if {[string is double -strict $max] && abs($max) < 1e6} {
      set setup [expr {min($setup, $max)}]
    }
    if {[string is double -strict $min] && abs($min) < 1e6} {
      set hold [expr {min($hold, $min)}]
    }
  }
  if {$setup == 1e9 || $hold == 1e9} {
    utl::error FLW 93 "no timed signal pin on $name"
  }
  return [list $setup $hold]
}

proc feed_twin {master vt} {
  if {![regsub {_ASAP7_75t_(L|R|SL)$} $master "_ASAP7_75t_$vt" twin]} {
    utl::error FLW 94 "feed repeater master $master has no Vt suffix"
  }
  return $twin
}

proc feed_apply {cells masters} {
  foreach cell $cells master $masters {
    if {[get_property [get_cells $cell] ref_name] ne $master} {
      replace_cell [get_cells $cell] $master
    }
  }
}

foreach entry [top_partition_clocks] {
  lassign $entry name pin master arrival insertion
  set cells [feed_repeaters $pin]
  if {![llength $cells]} {
    utl::error FLW 95 "no feed repeaters found before $pin"
  }
  set start [lmap cell $cells {get_property [get_cells $cell] ref_name}]
  # Choices: the repair stage's, then for each pair of neighbouring Vts the first k repeaters
  # from the pin in the faster one and the rest in the slower one.
  set choices [list [list "kept" $start]]
  foreach {fast slow} {SL L L R} {
    for {set k 0} {$k <= [llength $cells]} {incr k} {
      set masters {}
      set i 0
      foreach master $start {
        lappend masters [feed_twin $master [expr {$i < $k ? $fast : $slow}]]
        incr i
      }
      lappend choices [list "$k $fast, [expr {[llength $cells] - $k}] $slow" $masters]
    }
  }
  set results {}
  foreach choice $choices {
    lassign $choice label masters
    feed_apply $cells $masters
    set offset [expr {[top_clock_arrival $pin] + $insertion - [top_register_mean]}]
    lassign [feed_pin_slacks $name] setup hold
    lappend results [list $label $masters $offset $setup $hold]
  }
  lassign [lindex $results 0] - - start_offset start_setup start_hold
  set setup_floor [expr {min(0.0, [tcl::mathfunc::max {*}[lmap result $results {lindex $result 3}]])}]
  set hold_floor [expr {min(double($hold_margin), $start_hold)}]
  set best ""
  foreach result $results {
    lassign $result label masters offset setup hold
    puts [format "feed option %-20s %-16s flops %+6.1f ps off the mean, pins setup %+6.1f hold %+6.1f ps" \
      $name $label $offset $setup $hold]
    if {$setup < $setup_floor || $hold < $hold_floor} continue
    if {$best eq "" || abs($offset) < abs([lindex $best 2])} {
      set best $result
    }
  }
  if {$best eq ""} {
    # No choice keeps both: the one with the best setup among those that keep hold, else the
    # repair stage's.
    foreach result $results {
      if {[lindex $result 4] >= $hold_floor && ($best eq "" || [lindex $result 3] > [lindex $best 3])} {
        set best $result
      }
    }
    if {$best eq ""} {
      set best [lindex $results 0]
    }
  }
  lassign $best label masters offset setup hold
  feed_apply $cells $masters
  puts [format "feed: %-22s %s, flops %+.1f ps off the mean (%+.1f before), pins setup %+.1f ps (%+.1f before),\
    hold %+.1f ps (%+.1f before)" $name $label $offset $start_offset $setup $start_setup $hold $start_hold]
}

flow_report_corners [flow_report corners]
top_report_partition_clocks [flow_report partition_clocks] [top_register_mean]
flow_save
