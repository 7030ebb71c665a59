# TIMING CORNERS
# From the clock tree on, setup is timed at SS and hold at SS and FF in one session. A level that
# also misses hold at the typical corner in sign-off names it in flow_corners, so that every
# repair sees it. The macros have a typical view only, which the SDC derates, so the same view
# goes into every corner. A hardened partition brings its own view of each corner.
proc flow_corners {} {
  expr {[info exists ::flow_corners] ? $::flow_corners : {slow fast}}
}

proc flow_read_corners {} {
  global platform macro_libs
  source $platform/liberty_suppressions.tcl
  define_corners {*}[flow_corners]
  foreach corner [flow_corners] {
    set library [dict get {slow SS typical TT fast FF} $corner]
    foreach vt {LVT RVT SLVT} {
      foreach group {AO_${vt}_${library}_nldm_211120.lib.gz INVBUF_${vt}_${library}_nldm_220122.lib.gz
                     OA_${vt}_${library}_nldm_211120.lib.gz SEQ_${vt}_${library}_nldm_220123.lib
                     SIMPLE_${vt}_${library}_nldm_211120.lib.gz} {
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_[subst $group]
      }
    }
    foreach lib $macro_libs {
      read_liberty -corner $corner [string map [list CORNER $corner] $lib]
    }
  }
}

proc flow_open_corners {} {
  global platform
  read_db $::env(FLOW_IN)
  flow_read_corners
  source $platform/setRC.tcl
}

# The extraction serves every corner, since the kit has one set of rules.
proc flow_read_spef {spef} {
  foreach corner [flow_corners] {
    read_spef -corner $corner $spef
  }
}

# The port delays count from the register nearest the mean clock arrival, which the SDC picks
# when it is read. It is read once the stage has the parasitics that it times with, because a
# register picked on wires of zero length lay 8 ps from the mean on the routed ingress.
proc flow_read_constraints {} {
  set ::clock_tree_built 1
  read_sdc $::env(FLOW_SDC)
}

# Worst and total slack of setup and hold at each corner, one line a corner.
proc flow_report_corners {file} {
  set out [open $file w]
  foreach corner [flow_corners] {
    set scene [sta::find_scene $corner]
    set figures {}
    foreach check {max min} {
      lappend figures [sta::format_time [sta::worst_slack_scene $scene $check] 1] \
        [sta::format_time [sta::total_negative_slack_scene_cmd $scene $check] 1]
    }
    puts $out [format "%-7s setup WNS %8s TNS %10s  hold WNS %8s TNS %10s" $corner {*}$figures]
  }
  close $out
}

# Worst slew at the clock pins of flops, latches, clock gates and macros, at SS.
proc flow_report_clock_slew {} {
  set macro_pins [expr {[info exists ::macro_clock_pins] ? $::macro_clock_pins : {}}]
  set worst 0.0
  set where ""
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    foreach mterm [$master getMTerms] {
      set name [$mterm getName]
      if {!([$master isBlock] && $name in $macro_pins) && !($name eq "CLK" && [regexp {^(SDFH|DLL|ICG)} [$master getName]])} continue
      set iterm [$inst findITerm $name]
      if {[$iterm getNet] eq "NULL"} continue
      set slew [get_property [get_pins [$inst getName]/$name] slew_max]
      if {$slew > $worst} {
        set worst $slew
        set where [$inst getName]/$name
      }
    }
  }
  puts [format "worst clock pin slew at SS %.1f ps at %s" $worst $where]
}
