source scripts/flat_design.tcl

# ALL SESSIONS
if {![info exists ::env(FLAT_SESSION)]} {
  set modes [expr {[info exists ::env(FLAT_MODES)] ? $::env(FLAT_MODES) : "func shift"}]
  set corners [expr {[info exists ::env(FLAT_CORNERS)] ? $::env(FLAT_CORNERS) : "SS FF"}]
  set sessions {}
  foreach mode $modes {
    foreach corner $corners {
      lappend sessions [list $mode $corner]
    }
  }
  set failed [flat_sessions [info script] $sessions]
  if {$failed} {
    puts "flat_timing: $failed of [llength $sessions] sessions failed"
    exit 1
  }
  puts "flat_timing: all passed"
  exit 0
}

# ONE MODE AT ONE CORNER
lassign [flat_open_session] mode corner

foreach {check side} {setup max hold min} {
  set worst [expr {[sta::worst_slack_cmd $side] * 1e12}]
  set total [expr {[sta::total_negative_slack_cmd $side] * 1e12}]
  set ends [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1]
  if {![llength $ends] || $worst > 1e9} {
    flat_result "$check $mode $corner" 0 "no timed path"
    continue
  }
  set endpoint [get_full_name [get_property [lindex $ends 0] endpoint]]
  flat_result "$check $mode $corner" [expr {$worst >= 0}] \
    [format "WNS %.1f ps, TNS %.1f ps, worst at %s" $worst $total $endpoint]
}

# SLEW
# The partitions' views carry no slew limit on their pins, so only the flat design shows the slew
# that the top's wires put on the partitions' first cells.
set slew_report $flat_work/flat_slew_${mode}_$corner.rpt
report_check_types -max_slew -violators -digits 1 > $slew_report
set file [open $slew_report]
set lines [lsearch -all -inline [split [read $file] \n] {*(VIOLATED)}]
close $file
if {[llength $lines] != [sta::max_slew_violation_count]} {
  flat_result "slew $mode $corner" 0 "the report and the count of slew misses differ ($slew_report)"
} elseif {[llength $lines]} {
  flat_result "slew $mode $corner" 0 [format "%d pins over the limit, worst %s with slack %s ps (%s)" \
    [llength $lines] [lindex [lindex $lines 0] 0] [lindex [lindex $lines 0] 3] $slew_report]
} else {
  flat_result "slew $mode $corner" 1 "no pin over the limit"
}

if {$flat_failures} {
  exit 1
}
exit 0
