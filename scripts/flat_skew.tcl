source scripts/flat_design.tcl
set skew_limit 100.0  ;# ps, core clock across the hierarchy

# ALL SESSIONS
if {![info exists ::env(FLAT_SESSION)]} {
  if {[info exists ::env(FLAT_CLOCKS)] && $::env(FLAT_CLOCKS) eq "ideal"} {
    puts "FAIL skew: ideal clocks have no skew to measure"
    exit 1
  }
  set corners [expr {[info exists ::env(FLAT_CORNERS)] ? $::env(FLAT_CORNERS) : "SS TT FF"}]
  set failed [flat_sessions [info script] [lmap corner $corners {list func $corner}]]
  if {$failed} {
    puts "flat_skew: $failed of [llength $corners] corners failed"
    exit 1
  }
  puts "flat_skew: all passed"
  exit 0
}

# ONE CORNER
lassign [flat_open_session] mode corner

# The late arrival of the rising edge at the clock pin of every flop and latch of all levels.
# Clock gates and the macros, which are clocked early on purpose, are not sinks of this figure.
set earliest {}
set latest {}
set by_level {}
set count 0
set missing {}
foreach pin [flat_register_clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    lappend missing [get_full_name $pin]
    continue
  }
  set arrival [flat_ps $arrival]
  set level top
  regexp {^(g_bank\[\d\]\.u_bank|u_ingress)/} [get_full_name $pin] -> level
  dict lappend by_level $level $arrival
  if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
    set earliest [list $arrival [get_full_name $pin]]
  }
  if {$latest eq "" || $arrival > [lindex $latest 0]} {
    set latest [list $arrival [get_full_name $pin]]
  }
  incr count
}
if {!$count || [llength $missing]} {
  flat_result "skew $corner" 0 "$count registers timed, [llength $missing] without an arrival [lrange $missing 0 3]"
} else {
  set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
  flat_result "skew $corner" [expr {$skew <= $skew_limit}] [format \
    "%.1f ps over %d registers (limit %.0f), earliest %.1f ps at %s, latest %.1f ps at %s" \
    $skew $count $skew_limit {*}$earliest {*}$latest]
}

# Spread by level
dict for {level arrivals} $by_level {
  set sorted [lsort -real $arrivals]
  puts [format "NOTE spread $corner: %-18s %5d registers from %.1f to %.1f ps, mean %.1f ps" $level \
    [llength $sorted] [lindex $sorted 0] [lindex $sorted end] \
    [expr {[tcl::mathop::+ {*}$sorted] / [llength $sorted]}]]
}

# MACRO CLOCK PINS
set macro_arrivals {}
foreach pin [all_registers -clock_pins] {
  if {[string match fakeregfile_* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend macro_arrivals [flat_ps [get_property $pin arrival_max_rise]]
  }
}
if {[llength $macro_arrivals]} {
  puts [format "NOTE macros $corner: %d clock pins from %.1f to %.1f ps, outside the skew figure" \
    [llength $macro_arrivals] [tcl::mathfunc::min {*}$macro_arrivals] [tcl::mathfunc::max {*}$macro_arrivals]]
}

if {$flat_failures} {
  exit 1
}
exit 0
