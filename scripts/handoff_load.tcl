# HAND-OFF LOAD
# Loads one delivered SDC in a fresh timing session, with the level's delivered netlist and SPEF
# and, for the top, the partitions' delivered Liberty views; the standard cells and register files
# come from the kit. Run by scripts/handoff_check.sh from a copy of the package outside the
# checkout. The SDC must load without an error or a warning and source no file, must create the
# mode's clock, and must leave the timer with a finite setup slack. Prints PASS or FAIL and exits
# non-zero on FAIL.
set package $::env(LOAD_PACKAGE)
set level $::env(LOAD_LEVEL)
set mode $::env(LOAD_MODE)
set kit $::env(FLOW_HOME)/platforms/asap7
set dir $package/$level

proc fail {why} {
  puts "FAIL $::dir/$::level.$::mode.sdc: $why"
  exit 1
}

# LIBRARIES: the slow corner, as the delivered slow views.
if {[catch {
  foreach vt {LVT RVT SLVT} {
    foreach group [list AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz \
                     OA_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib SIMPLE_${vt}_SS_nldm_211120.lib.gz] {
      read_liberty $kit/lib/NLDM/asap7sc7p5t_$group
    }
  }
  switch $level {
    sau_bank {
      foreach macro {fakeregfile_128x64 fakeregfile_32x46} { read_liberty $kit/lib/NLDM/$macro.lib }
    }
    sau_top {
      foreach partition {sau_bank sau_ingress} { read_liberty $package/$partition/${partition}_slow.lib }
    }
  }
  read_verilog $dir/final.v
  link_design $level
  read_spef $dir/${level}_slow.spef
} message]} {
  fail "the delivered netlist and views do not load: $message"
}

# CONSTRAINTS: a delivered SDC stands alone, so any file that it sources is a miss.
rename ::source ::handoff_source
proc ::source {args} { error "it sources [lindex $args end]" }
puts "SDC BEGIN"
set failed [catch { read_sdc $dir/$level.$mode.sdc } message]
puts "SDC END"
rename ::source {}
rename ::handoff_source ::source
if {$failed} { fail $message }

set clock [dict get {func core_clk shift scan_clk} $mode]
if {[llength [get_clocks -quiet $clock]] != 1} { fail "no clock $clock" }
set slack [sta::worst_slack_cmd max]
if {![string is double -strict $slack] || abs($slack) > 1e29} { fail "no constrained setup path (worst slack $slack)" }
puts "PASS $dir/$level.$mode.sdc: $clock, worst setup slack [sta::format_time $slack 1] ps at SS"
