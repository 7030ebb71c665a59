set_thread_count $::env(FLOW_THREADS)
set platform $::env(FLOW_HOME)/platforms/asap7
source flow/$::env(FLOW_LEVEL)/settings.tcl

# LIBRARIES
# Placement is timed at the slow corner (SS) only. The macros have a typical view, which the SDC
# derates. A hardened partition brings its own view of the corner.
proc flow_read_libraries {{corner SS}} {
  global platform macro_libs
  source $platform/liberty_suppressions.tcl
  foreach vt {LVT RVT SLVT} {
    foreach group {AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz
                   OA_${vt}_${corner}_nldm_211120.lib.gz SEQ_${vt}_${corner}_nldm_220123.lib
                   SIMPLE_${vt}_${corner}_nldm_211120.lib.gz} {
      read_liberty $platform/lib/NLDM/asap7sc7p5t_[subst $group]
    }
  }
  foreach lib $macro_libs {
    read_liberty [string map [list CORNER [dict get {SS slow TT typical FF fast} $corner]] $lib]
  }
}

proc flow_read_lefs {} {
  global platform macro_lefs
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach lef $macro_lefs {
    read_lef $lef
  }
}

proc flow_open {} {
  global platform
  read_db $::env(FLOW_IN)
  flow_read_libraries
  read_sdc $::env(FLOW_SDC)
  source $platform/setRC.tcl
}

# Test controls are constants in the functional SDC, which keeps the resizer off their nets. They
# are freed for port buffering and design-rule repair, and the SDC is read again afterwards.
proc flow_free_test_controls {} {
  global test_controls
  foreach port $test_controls {
    unset_case_analysis [get_ports $port]
  }
}

proc flow_restore_constraints {} {
  read_sdc $::env(FLOW_SDC)
}

# Cells that a stage adds (port buffers, lockups, repair buffers) join the supplies here.
proc flow_save {} {
  global_connect
  write_db $::env(FLOW_OUT)
}

proc flow_report {name} {
  return $::env(FLOW_DIR)/reports/$::env(FLOW_STAGE)_$name.rpt
}

# PINS
# Ports matching the patterns, in pattern order, with bus bits in ascending order.
proc flow_ports {patterns} {
  set block [ord::get_db_block]
  set names [lmap term [$block getBTerms] {$term getName}]
  set found {}
  foreach pattern $patterns {
    lappend found {*}[lsort -dictionary [lsearch -all -inline -glob $names $pattern]]
  }
  return $found
}

# Spreads the pins evenly from start to end (um) along the north or south edge, on the tracks of
# a vertical layer, keeping their order from west to east.
proc flow_place_pins {names edge start end layer} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set grid [$block findTrackGrid $tech_layer]
  set lines [$grid getGridX]
  set origin [expr {double([lindex $lines 0]) / $dbu}]
  set track [expr {double([lindex $lines 1] - [lindex $lines 0]) / $dbu}]
  set width [expr {double([$tech_layer getWidth]) / $dbu}]
  set length [expr {4 * $width}]
  if {$edge eq "north"} {
    set y [expr {double([$die yMax]) / $dbu - $length / 2}]
  } else {
    set y [expr {double([$die yMin]) / $dbu + $length / 2}]
  }
  set count [llength $names]
  set first [expr {$origin + ceil(($start - $origin) / $track - 1e-6) * $track}]
  set step [expr {$count > 1 ? ($end - $first) / ($count - 1) : 0}]
  set steps [expr {max(1, int(floor($step / $track + 1e-6)))}]
  if {$first + ($count - 1) * $steps * $track > $end + 1e-6} {
    utl::error FLW 2 "$count pins do not fit between $start and $end um on $layer"
  }
  set index 0
  foreach name $names {
    set x [expr {$first + $index * $steps * $track}]
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $length]
    incr index
  }
  return [expr {$steps * $track}]
}
